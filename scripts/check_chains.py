import argparse
import os
import sys

import odb

from scan_chains import CHAIN_ROOTS, ChainTracer, last_flop_problems


def result(name, ok, figure):
    print(f"RESULT {name} {'PASS' if ok else 'FAIL'} {figure}")


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="database after the clock tree")
args = parser.parse_args()

if not os.path.isfile(args.db):
    result("chains", False, f"cannot read {args.db}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, args.db)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    result("chains", False, f"no block in {args.db}")
    sys.exit(1)

# TRACE
tracer = ChainTracer(block)
chains = tracer.trace_all()
traced = [chain for chain in chains if chain.problem is None]
broken = [f"chain {chain.index}: {chain.problem}" for chain in chains if chain.problem]
for chain in chains:
    if chain.end is not None and chain.end != f"scan_out[{chain.index}]":
        broken.append(f"chain {chain.index} ends on {chain.end}")
unchained = tracer.unchained()
if unchained:
    broken.append(f"{len(unchained)} of {len(tracer.scan_flops)} SDFH on no chain, e.g. {unchained[0]}")
for line in broken:
    print(f"FAIL {line}")
result("chains_traced", not broken,
       "; ".join(broken[:3]) if broken else f"{len(chains)} chains from scan_in to scan_out, every one of {len(tracer.scan_flops)} SDFH on exactly one")

# The rules below judge only the chains that traced, so an untraced chain
# fails each of them too.
untraced = [chain.index for chain in chains if chain.problem]
missing = f", chains {untraced} not traced" if untraced else ""

# ONE ROOT PER CHAIN
wrong = []
for chain in traced:
    roots = tracer.chain_roots(chain)
    if roots != [CHAIN_ROOTS[chain.index]]:
        wrong.append(f"chain {chain.index} under {', '.join(roots[:3])} (expected {CHAIN_ROOTS[chain.index]})")
for line in wrong:
    print(f"FAIL {line}")
result("chains_one_root", not wrong and not untraced,
       ("; ".join(wrong[:3]) if wrong else f"each of {len(traced)} chains under its own gate or ungated root") + missing)

# EACH LEAF LEFT ONCE
# A leaf is the net on the flops' CLK pins. Its flops must form one run
# within a chain.
reentered = []
hops = {}
for chain in traced:
    nets = [flop.findITerm("CLK").getNet() for flop in chain.flops]
    leaves = [net.getName() if net else "unclocked" for net in nets]
    runs = [leaf for position, leaf in enumerate(leaves) if position == 0 or leaf != leaves[position - 1]]
    hops[chain.index] = len(runs) - 1
    seen = set()
    for leaf in runs:
        if leaf in seen:
            reentered.append(f"chain {chain.index} enters {leaf} again")
        seen.add(leaf)
    print(f"chain {chain.index}: {len(chain.flops)} flops, {len(set(leaves))} leaves, "
          f"{hops[chain.index]} cross-leaf hops, {len(chain.flops) - 1 - hops[chain.index]} same-leaf hops")
for line in reentered[:20]:
    print(f"FAIL {line}")
figure = "cross-leaf hops " + " ".join(f"{index}:{count}" for index, count in hops.items())
if reentered:
    figure = f"{len(reentered)} leaf re-entries, e.g. {reentered[0]}; {figure}"
result("chains_leaf_once", not reentered and not untraced, figure + missing)

# LENGTH SPREAD PER ROOT
lengths = {}
for chain in traced:
    lengths.setdefault(CHAIN_ROOTS[chain.index], []).append(len(chain.flops))
spread = {root: max(counts) - min(counts) for root, counts in lengths.items()}
uneven = [f"{root} {'/'.join(map(str, lengths[root]))}" for root in spread if spread[root] > 1]
figure = ", ".join(f"{root} {'/'.join(map(str, counts))}" for root, counts in lengths.items() if len(counts) > 1)
result("chains_balance", not uneven and not untraced,
       (f"spread over one flop: {'; '.join(uneven)}" if uneven else f"lengths {figure or 'one chain per root'}") + missing)

# CHAIN ENDS
ends = []
for chain in traced:
    ends += [f"chain {chain.index} {problem}" for problem in last_flop_problems(chain)]
result("chains_ends", not ends and not untraced,
       ("; ".join(ends[:3]) if ends else "no chain ends on a crossing flop or a flop that drives a port") + missing)

sys.exit(1 if broken or wrong or reentered or uneven or ends else 0)
