#!/usr/bin/env python3
# Clock insertion delay and arrivals against the schedule
import argparse
import sys

import clock_common
from clock_common import CheckError

NAME = "clock_figures"
CORE_INSERTION_MAX_PS = 350.0
SCHEDULE_WINDOW_PS = 80.0
OFFSET_MAX_PS = 120.0
PLAY_INSERTION_MIN_PS = 160.0
CAP_INSERTION_MAX_PS = 300.0
LISTED = 10


def say(message):
    print(f"{NAME}: {message}", flush=True)


def check(failures, condition, message):
    say(f"{'pass' if condition else 'MISS'}  {message}")
    if not condition:
        failures.append(message)


def schedule_check(data, groups, assigned, failures):
    """Hold every clk_core sink to its scheduled time at one corner."""
    corner = data["corner"].upper()
    core = [sink for sink in data["sinks"] if sink["clock"] == "clk_core"]
    reference = clock_common.schedule_reference(data, assigned)
    if reference is None:
        failures.append(f"{corner}: no clk_core register without an offset")
        return
    offsets = {group.name: group.offset_ps for group in groups}
    say(f"{corner}: schedule reference arrival {reference['mean']:.1f} ps, the mean late arrival of the "
        f"{reference['count']} clk_core registers without an offset")
    mean = clock_common.mean_arrival(data, "clk_core")
    say(f"{corner}: clk_core mean arrival {mean['mean']:.1f} ps, midway between early and late over all "
        f"{mean['count']} clk_core registers, {reference['mean'] - mean['mean']:.1f} ps before the schedule reference")
    deviations = []
    for sink in core:
        group = assigned.get(sink["pin"], clock_common.REFERENCE)
        scheduled = reference["mean"] + offsets.get(group, 0.0)
        deviations.append((sink["late"] - scheduled, sink["pin"], group))
    if not deviations:
        failures.append(f"{corner}: no clk_core sink")
        return
    for group in [clock_common.REFERENCE] + [group.name for group in groups]:
        values = [deviation for deviation, pin, name in deviations if name == group]
        figures = clock_common.statistics(values)
        label = "sinks without offset" if group == clock_common.REFERENCE else group
        if figures is None:
            say(f"{corner}: {label:24s} no sinks")
            continue
        say(f"{corner}: {label:24s} {figures['count']:6d} sinks, late arrival minus scheduled time "
            f"{figures['min']:7.1f} to {figures['max']:7.1f} ps")
    outside = sorted((item for item in deviations if abs(item[0]) > SCHEDULE_WINDOW_PS), key=lambda item: -abs(item[0]))
    for deviation, pin, group in outside[:LISTED]:
        say(f"{corner}:   {pin} ({group}) {deviation:+.1f} ps from its scheduled time")
    check(failures, not outside, f"{corner}: every clk_core sink within {SCHEDULE_WINDOW_PS:g} ps of its scheduled "
          f"time ({len(outside)} outside, worst {max((abs(item[0]) for item in deviations), default=0):.1f} ps)")


parser = argparse.ArgumentParser(description="Check clock insertion delays and clk_core arrivals against the schedule")
parser.add_argument("database", nargs="?", default="build/flow/results/final.odb")
parser.add_argument("--schedule", default="flow/clock_schedule.tsv")
parser.add_argument("--build", default="build/checks/clock_figures")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad session")
args = parser.parse_args()

failures = []
try:
    groups = clock_common.start_check(args.database, args.schedule, args.build, say)
    for group in groups:
        say(f"  {group.name}: {group.offset_ps:+g} ps, {len(group.patterns)} patterns")
        check(failures, abs(group.offset_ps) <= OFFSET_MAX_PS,
              f"group {group.name} offset {group.offset_ps:+g} ps is at most {OFFSET_MAX_PS:g} ps")

    # one session per corner, never both loaded
    results = {}
    for corner in ("ss", "ff"):
        results[corner] = clock_common.run_session(args.database, corner, args.build, say,
                                                   threads=args.threads, timeout=args.timeout)
    for corner, data in results.items():
        say(f"{corner}: parasitics {data['parasitics']}")
        missing = [clock for clock in clock_common.CLOCKS if clock not in data["clocks"]]
        if missing:
            raise CheckError(f"{corner}: no clock {' '.join(missing)} in the constraints")
        for other in data["others"][:LISTED]:
            say(f"{corner}: clock {other['clock']} also reaches {other['pin']} ({other['master']})")
        check(failures, not data["others"], f"{corner}: every clock load is a buffer, inverter, clock gate, "
              f"register or macro clock pin ({len(data['others'])} others)")
        for clock in clock_common.CLOCKS:
            if not any(sink["clock"] == clock for sink in data["sinks"]):
                raise CheckError(f"{corner}: clock {clock} reaches no register or macro")
        clock_common.clock_report(data, say)

    # group membership
    assigned, errors = clock_common.assign_groups(results["ss"]["sinks"], groups)
    for error in errors:
        failures.append(error)
        say(f"MISS  {error}")

    # clk_core insertion and schedule
    ss_core = [sink["late"] for sink in results["ss"]["sinks"] if sink["clock"] == "clk_core"]
    check(failures, max(ss_core) <= CORE_INSERTION_MAX_PS,
          f"SS: clk_core latest arrival {max(ss_core):.1f} ps, offsets included, at most {CORE_INSERTION_MAX_PS:g} ps")
    for corner in ("ss", "ff"):
        schedule_check(results[corner], groups, assigned, failures)

    # converter clocks at FF
    ff = results["ff"]["sinks"]
    play = [sink["late"] for sink in ff if sink["clock"] == "clk_play" and sink["kind"] == "register"]
    say(f"FF: clk_play registers arrive {min(play):.1f} to {max(play):.1f} ps")
    check(failures, max(play) >= PLAY_INSERTION_MIN_PS,
          f"FF: clk_play insertion (latest register arrival) {max(play):.1f} ps, at least {PLAY_INSERTION_MIN_PS:g} ps")
    cap = [sink["late"] for sink in ff if sink["clock"] == "clk_cap"]
    check(failures, max(cap) < CAP_INSERTION_MAX_PS,
          f"FF: clk_cap insertion (latest arrival) {max(cap):.1f} ps, under {CAP_INSERTION_MAX_PS:g} ps")
except CheckError as error:
    failures.append(str(error))
    say(f"cannot run: {error}")

say(f"{len(failures)} misses" if failures else "all figures met")
say("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
