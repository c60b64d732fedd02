#!/usr/bin/env python3
# SLVT share and hold-buffer area
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Reporter, import_odb, read_block  # noqa: E402

NAME = "cell_mix"
SLVT_LIMIT_PCT = 35.0
HOLD_LIMIT_PCT = 10.0

# Physical-only cells by LEF class: taps and end caps, fill and decap.
PHYSICAL_CLASSES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")

# repair_timing -hold names each buffer it inserts hold<N>, and the
# post-route ECO its delay cells eco_hold_<N>.
HOLD_NAME = re.compile(r"hold\d+|eco_hold_\d+")


report = Reporter(NAME)
say, finish = report.say, report.finish


parser = argparse.ArgumentParser(description="Check the SLVT share of standard cells and the hold-buffer area")
parser.add_argument("database", nargs="?", default="build/flow/results/final.odb")
args = parser.parse_args()

if not os.path.isfile(args.database):
    finish([f"no database {args.database}"])
odb = import_odb(report, __file__)
block = read_block(odb, report, args.database)
scale = block.getDbUnitsPerMicron()
say(f"database {args.database}, design {block.getName()}")

# sort the instances
counts = {"macro": 0, "physical": 0, "logic": 0}
physical = {}
by_vt = {}
area_by_vt = {}
logic_area = 0.0
hold_count = 0
hold_area = 0.0
hold_masters = {}
unknown_vt = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        counts["macro"] += 1
        continue
    area = master.getWidth() * master.getHeight() / scale ** 2
    if master.getType() in PHYSICAL_CLASSES:
        counts["physical"] += 1
        family = re.sub(r"_ASAP7_75t_\w+$", "", name)
        key = f"{master.getType()} {family}"
        physical[key] = physical.get(key, 0) + 1
        continue
    counts["logic"] += 1
    logic_area += area
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
    vt = match[1] if match else None
    if vt is None:
        unknown_vt.append(name)
    by_vt[vt] = by_vt.get(vt, 0) + 1
    area_by_vt[vt] = area_by_vt.get(vt, 0.0) + area
    if HOLD_NAME.fullmatch(inst.getName()):
        hold_count += 1
        hold_area += area
        hold_masters[name] = hold_masters.get(name, 0) + 1

say(f"left out: macros, and physical-only cells of LEF class {', '.join(PHYSICAL_CLASSES)} "
    "(taps, end caps, fill, decap)")
say(f"{counts['macro']} macros and {counts['physical']} physical-only cells left out:")
for key, count in sorted(physical.items()):
    say(f"  {count:7d} {key}")
if counts["logic"] == 0:
    finish(["no standard cells in the database"])
say(f"{counts['logic']} standard cells, {logic_area:.1f} um2")

# threshold voltage mix
failures = []
say(f"{'Vt':4s} {'cells':>8s} {'share':>7s} {'area um2':>10s}")
for vt in ("L", "R", "SL"):
    count = by_vt.get(vt, 0)
    say(f"{vt:4s} {count:8d} {100 * count / counts['logic']:6.2f}% {area_by_vt.get(vt, 0.0):10.1f}")
if unknown_vt:
    failures.append(f"{len(unknown_vt)} cells without a Vt suffix, such as {unknown_vt[0]}")
slvt_pct = 100 * by_vt.get("SL", 0) / counts["logic"]
say(f"SLVT share {slvt_pct:.2f}% of standard cells (limit {SLVT_LIMIT_PCT:g}%)")
if slvt_pct > SLVT_LIMIT_PCT:
    failures.append(f"SLVT share {slvt_pct:.2f}% is over {SLVT_LIMIT_PCT:g}%")

# hold buffers
listed = sorted(hold_masters.items(), key=lambda item: -item[1])
for master, count in listed[:10]:
    say(f"  {count:7d} {master} named hold<N> or eco_hold_<N>")
if len(listed) > 10:
    say(f"  {sum(count for master, count in listed[10:]):7d} of {len(listed) - 10} other masters")
hold_pct = 100 * hold_area / logic_area
say(f"hold buffers {hold_count}, {hold_area:.1f} um2, {hold_pct:.2f}% of standard-cell area "
    f"(limit under {HOLD_LIMIT_PCT:g}%)")
if hold_pct >= HOLD_LIMIT_PCT:
    failures.append(f"hold-buffer area {hold_pct:.2f}% is not under {HOLD_LIMIT_PCT:g}%")
finish(failures)
