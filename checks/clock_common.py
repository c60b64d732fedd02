# Clock schedule and arrival data
import os
import re
import shutil

from check_common import run_tool

REFERENCE = "reference"
CLOCKS = ("clk_core", "clk_cap", "clk_play")


class CheckError(Exception):
    pass


class Group:
    def __init__(self, name, offset_ps, reason, patterns, line):
        self.name = name
        self.offset_ps = offset_ps
        self.reason = reason
        self.patterns = patterns
        self.regexes = [glob_regex(pattern) for pattern in patterns]
        self.line = line


def glob_regex(pattern):
    # Only * and ? are wildcards, so bus brackets in names match literally.
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(text + r"\Z")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_schedule(path):
    if not os.path.isfile(path):
        raise CheckError(f"no clock schedule {path}")
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            where = f"{path} line {number}"
            if len(fields) < 4 or any(not field.strip() for field in fields):
                raise CheckError(f"{where}: expected group, offset_ps, reason and patterns, separated by tabs")
            name, offset, reason = (field.strip() for field in fields[:3])
            if not re.fullmatch(r"[A-Za-z][\w.-]*", name) or name == REFERENCE:
                raise CheckError(f"{where}: bad group name '{name}'")
            if name in (group.name for group in groups):
                raise CheckError(f"{where}: group {name} is given twice")
            try:
                offset_ps = float(offset)
            except ValueError:
                raise CheckError(f"{where}: offset '{offset}' is not a number") from None
            groups.append(Group(name, offset_ps, reason, [field.strip() for field in fields[3:]], number))
    if not groups:
        raise CheckError(f"{path} schedules no group")
    return groups


def assign_groups(sinks, groups):
    """Map each clk_core sink pin to its group; unscheduled sinks are left out."""
    assigned = {}
    errors = []
    used = {(group.name, pattern): 0 for group in groups for pattern in group.patterns}
    for sink in sinks:
        for group in groups:
            for pattern, regex in zip(group.patterns, group.regexes):
                if not regex.match(sink["pin"]):
                    continue
                used[(group.name, pattern)] += 1
                if sink["clock"] != "clk_core":
                    errors.append(f"group {group.name} pattern {pattern} matches {sink['pin']} on {sink['clock']}")
                elif assigned.get(sink["pin"], group.name) != group.name:
                    errors.append(f"{sink['pin']} is in groups {assigned[sink['pin']]} and {group.name}")
                else:
                    assigned[sink["pin"]] = group.name
    for (name, pattern), count in used.items():
        if count == 0:
            errors.append(f"group {name} pattern {pattern} matches no clock pin")
    return assigned, errors


def statistics(values):
    if not values:
        return None
    return {"count": len(values), "min": min(values), "mean": sum(values) / len(values), "max": max(values)}


def schedule_reference(data, assigned):
    """Schedule reference arrival: mean late arrival of the clk_core registers without an offset."""
    return statistics([sink["late"] for sink in data["sinks"] if sink["clock"] == "clk_core"
                       and sink["kind"] == "register" and sink["pin"] not in assigned])


def mean_arrival(data, clock):
    """Mean arrival of a clock: every register's arrival midway between early and late, averaged."""
    return statistics([(sink["early"] + sink["late"]) / 2 for sink in data["sinks"]
                       if sink["clock"] == clock and sink["kind"] == "register"])


def environment_problems():
    missing = [name for name in ("PLATFORM_DIR", "SS_LIBS", "FF_LIBS", "MACRO_LIBS", "DONT_USE_PNR")
               if not os.environ.get(name)]
    problems = [f"environment variable {name} is not set (run through make)" for name in missing]
    if shutil.which("openroad") is None:
        problems.append("openroad is not on PATH")
    return problems


def start_check(database, schedule, build, say):
    """Check the database and environment, and return the scheduled groups."""
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    problems = environment_problems()
    if problems:
        raise CheckError("; ".join(problems))
    groups = read_schedule(schedule)
    say(f"schedule {schedule}: {len(groups)} groups")
    os.makedirs(build, exist_ok=True)
    return groups


def run_session(database, corner, build, say, schedule=None, slacks=False, threads=3, timeout=3600,
                sdc="constraints/func.sdc"):
    """Run one openroad session for one corner and return its parsed data."""
    session = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_session.py")
    output = os.path.join(build, f"{corner}.tsv")
    log_path = os.path.join(build, f"{corner}.log")
    spef = os.path.join(build, os.path.splitext(os.path.basename(database))[0] + ".spef")
    for stale in (output, spef if corner == "ss" else None):
        if stale and os.path.exists(stale):
            os.remove(stale)
    command = ["openroad", "-python", "-no_splash", "-threads", str(threads), session,
               "--database", database, "--corner", corner, "--output", output, "--sdc", sdc, "--spef", spef]
    if corner == "ss":
        command.append("--extract")
    if schedule and slacks:
        command += ["--schedule", schedule, "--slacks"]
    say(f"{corner}: openroad session on {database} (log {log_path})")

    def echo(line):
        if line.startswith("clock_session:"):
            say(f"{corner}: {line.split(':', 1)[1].strip()}")

    code, _, seconds, timed_out = run_tool(command, log_path, timeout, echo)
    if timed_out:
        raise CheckError(f"{corner}: openroad passed the time-out of {timeout} s")
    if code != 0:
        raise CheckError(f"{corner}: openroad failed (exit {code}), see {log_path}")
    say(f"{corner}: session took {seconds:.0f} s")
    return read_session(output, corner)


def read_session(path, corner):
    if not os.path.isfile(path):
        raise CheckError(f"{corner}: the session wrote no {path}")
    data = {"corner": corner, "clocks": {}, "sinks": [], "others": [], "slacks": {}, "parasitics": None,
            "database": None}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "database" and len(fields) == 2:
                    data["database"] = fields[1]
                elif kind == "parasitics" and len(fields) == 2:
                    data["parasitics"] = fields[1]
                elif kind == "clock" and len(fields) == 3:
                    data["clocks"][fields[1]] = fields[2]
                elif kind == "sink" and len(fields) == 6:
                    data["sinks"].append({"clock": fields[1], "kind": fields[2], "pin": fields[3],
                                          "late": float(fields[4]), "early": float(fields[5])})
                elif kind == "other" and len(fields) == 4:
                    data["others"].append({"clock": fields[1], "pin": fields[2], "master": fields[3]})
                elif kind == "slack" and len(fields) == 4:
                    data["slacks"][(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()}") from None
    if not ended:
        raise CheckError(f"{path} is incomplete")
    for sink in data["sinks"]:
        if abs(sink["late"]) > 1e6 or abs(sink["early"]) > 1e6:
            raise CheckError(f"{corner}: {sink['pin']} has no clock arrival")
    return data


def clock_report(data, say):
    """Print the late arrival per clock and sink kind, and each clock's mean arrival."""
    corner = data["corner"]
    say(f"{corner}: {'clock':9s} {'sinks':10s} {'count':>6s} {'late min':>9s} {'late mean':>9s} {'late max':>9s}")
    for clock in data["clocks"]:
        for kind in ("register", "macro", "all"):
            values = [sink["late"] for sink in data["sinks"]
                      if sink["clock"] == clock and (kind == "all" or sink["kind"] == kind)]
            figures = statistics(values)
            if figures:
                say(f"{corner}: {clock:9s} {kind:10s} {figures['count']:6d} {figures['min']:9.1f} "
                    f"{figures['mean']:9.1f} {figures['max']:9.1f}")
    for clock in data["clocks"]:
        figures = mean_arrival(data, clock)
        if figures:
            say(f"{corner}: {clock} mean arrival {figures['mean']:.1f} ps, midway between early and late, over its "
                f"{figures['count']} registers (midway range {figures['min']:.1f} to {figures['max']:.1f} ps)")
