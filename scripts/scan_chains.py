import fnmatch
import re

CHAIN_COUNT = 10

# Chains 0 to 7 shift on clk_ic, chain 8 on hclk and chain 9 on clk_aon.
# Each chain stays under one clock gate or ungated root, so none needs a
# lockup latch.
CHAIN_ROOTS = {
    0: "u_icg_bank0.u_icg",
    1: "u_icg_bank1.u_icg",
    2: "u_icg_bank2.u_icg",
    3: "u_icg_bank3.u_icg",
    4: "u_icg_north.u_icg",
    5: "u_icg_north.u_icg",
    6: "u_icg_north.u_icg",
    7: "clk_ic",
    8: "hclk",
    9: "clk_aon",
}

# A chain must not end on these, because scan_out would carry an unsettled
# value from an asynchronous crossing to a port.
CROSSING_FLOPS = ["*meta_q*", "u_status.inj_mask*", "u_status.log_*", "u_status.snap_data*", "u_regs.hrdata*"]

# Repair may put buffers and inverters on a scan path or in a clock tree.
PASS_THROUGH = re.compile(r"(BUF|INV|HB|CKINV)")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_crossing_flop(inst):
    return any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in CROSSING_FLOPS)


def downstream(net):
    # Nets reached from a net through buffers and inverters, the net included.
    reached, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        reached.append(net)
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and PASS_THROUGH.match(inst.getMaster().getName()):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return reached


def scan_loads(net):
    # SI pins and scan outputs behind a net.
    found = []
    for reached in downstream(net):
        found += [bterm.getName() for bterm in reached.getBTerms() if bterm.getName().startswith("scan_out[")]
        found += [iterm.getInst() for iterm in reached.getITerms()
                  if iterm.isInputSignal() and is_scan_flop(iterm.getInst()) and iterm.getMTerm().getName() == "SI"]
    return found


def functional_ports(flop):
    # Ports other than scan outputs that the flop's QN drives.
    net = flop.findITerm("QN").getNet()
    if net is None:
        return []
    return [bterm.getName() for reached in downstream(net) for bterm in reached.getBTerms()
            if bterm.getIoType() == "OUTPUT" and not bterm.getName().startswith("scan_out[")]


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.end = None
        self.problem = None


class ChainTracer:
    def __init__(self, block):
        self.block = block
        self.roots = {}
        self.chain_of = {}
        self.scan_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}

    def clock_root(self, net):
        # The clock gate or port that drives a net, through the tree's buffers.
        if net is None:
            return None
        key = net.getId()
        if key not in self.roots:
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            root = None
            if ports:
                root = ports[0]
            elif len(drivers) == 1 and PASS_THROUGH.match(drivers[0].getMaster().getName()):
                inputs = [iterm.getNet() for iterm in drivers[0].getITerms() if iterm.isInputSignal() and iterm.getNet()]
                root = self.clock_root(inputs[0]) if inputs else None
            elif len(drivers) == 1:
                root = drivers[0].getName()
            self.roots[key] = root
        return self.roots[key]

    def clock_port(self, root):
        inst = self.block.findInst(root) if root else None
        clock = inst.findITerm("CLK") if inst else None
        if clock is None or clock.getNet() is None:
            return root
        return self.clock_root(clock.getNet())

    def flop_root(self, flop):
        return self.clock_root(flop.findITerm("CLK").getNet())

    def chain_roots(self, chain):
        return sorted({str(self.flop_root(flop)) for flop in chain.flops})

    def trace(self, index):
        chain = Chain(index)
        port = self.block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            chain.problem = f"scan_in[{index}] is missing or unconnected"
            return chain
        net = port.getNet()
        while chain.problem is None and chain.end is None:
            loads = scan_loads(net)
            after = chain.flops[-1].getName() if chain.flops else f"scan_in[{index}]"
            if len(loads) != 1:
                chain.problem = f"{len(loads)} scan loads after {after}"
            elif isinstance(loads[0], str):
                chain.end = loads[0]
            elif loads[0].getName() in self.chain_of:
                chain.problem = f"{loads[0].getName()} after {after} is already on chain {self.chain_of[loads[0].getName()]}"
            else:
                flop = loads[0]
                self.chain_of[flop.getName()] = index
                chain.flops.append(flop)
                net = flop.findITerm("QN").getNet()
                if net is None:
                    chain.problem = f"{flop.getName()} has no QN net"
        return chain

    def trace_all(self):
        return [self.trace(index) for index in range(CHAIN_COUNT)]

    def unchained(self):
        return sorted(self.scan_flops - set(self.chain_of))

    def end_problems(self, chain):
        problems = []
        if chain.end != f"scan_out[{chain.index}]":
            problems.append(f"ends on {chain.end}")
        if not chain.flops:
            problems.append("holds no flop")
        elif is_crossing_flop(chain.flops[-1]):
            problems.append(crossing_message(chain.flops[-1]))
        return problems


def crossing_message(flop):
    return f"ends on {flop.getName()}, which captures an asynchronous crossing"


# The port test follows the QN net through buffers, so that a port buffered
# before the chains were stitched still counts.
def last_flop_problems(chain):
    if not chain.flops:
        return []
    last = chain.flops[-1]
    problems = [crossing_message(last)] if is_crossing_flop(last) else []
    ports = functional_ports(last)
    if ports:
        problems.append(f"ends on {last.getName()}, whose QN drives {ports[0]}")
    return problems
