import argparse
import os
import re
import sys

import odb

VALIDS = ["snp_in_flitv", "rsp_in_flitv", "upd_valid", "rsp_out_lcrdv", "snp_out_lcrdv"]
SMALL = re.compile(r"^(BUFx2|BUFx3|INVx1|INVx2|HB\d)")


def result(ok, figure):
    print(f"RESULT port_fanout {'PASS' if ok else 'FAIL'} {figure}")


parser = argparse.ArgumentParser(description="The fan-out tree of each port valid and credit input.")
parser.add_argument("--db", required=True)
parser.add_argument("--max-small-loads", type=int, default=16,
                    help="most loads that a buffer or inverter of drive x3 or less may drive on such a tree")
args = parser.parse_args()

if not os.path.isfile(args.db):
    result(False, f"cannot read {args.db}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    result(False, f"no block in {args.db}")
    sys.exit(1)

# TREES
# Each valid is walked from its pin through buffers and inverters to the
# logic that it reaches.
problems = []
summary = []
for name in VALIDS:
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        problems.append(f"no net on port {name}")
        continue
    queue = [(bterm.getNet(), "port")]
    logic_loads = 0
    worst = ("", 0)
    while queue:
        net, driver = queue.pop()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if driver != "port":
            if len(loads) > worst[1]:
                worst = (driver, len(loads))
            if SMALL.match(driver.split()[0]) and len(loads) > args.max_small_loads:
                problems.append(f"{name}: {driver} drives {len(loads)} loads")
        for iterm in loads:
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if re.match(r"^(BUF|INV|HB)", master):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    queue.append((output.getNet(), f"{master.split('_ASAP7')[0]} {inst.getName()}"))
                continue
            logic_loads += 1
    summary.append(f"{name} {logic_loads} loads, largest driver {worst[0] or 'none'} with {worst[1]}")
    print(f"{name}: {logic_loads} logic loads; the buffer or inverter with most loads is "
          f"{worst[0] or 'none'} with {worst[1]}")

for line in problems:
    print(f"FAIL {line}")
result(not problems, "; ".join(problems[:3]) if problems else
       f"no buffer or inverter of drive x3 or less drives more than {args.max_small_loads} loads on "
       f"{len(VALIDS)} valid and credit trees")
sys.exit(1 if problems else 0)
