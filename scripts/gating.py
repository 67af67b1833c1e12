"""Share of flops behind a clock gate, over both levels of mipg.

usage: openroad -python -exit scripts/gating.py [--stage STAGE] [--top DEF] [--partition DEF] [--min PCT]

A flop counts as gated when its clock pin is driven by a clock gate's
output, directly or through buffers and inverters, and the gate's enable is
not tied high. A partition flop whose clock comes straight from the
partition's clock pin counts as gated when that pin is gated in the top.
The check fails below --min (90), or when a DEF or Liberty file is missing
or cannot be read; for example a DEF of the wrong level given as --top:

    openroad -python -exit scripts/gating.py --top build/mipg_enc/place/mipg_enc.def
"""

import argparse
import collections

import odb

import levels


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


class ClockTracer:
    def __init__(self, block, liberty):
        self.block = block
        self.liberty = liberty
        self.sources = {}

    def gate_enabled(self, inst):
        """False when every enable of the gate is tied high, so that it never stops the clock."""
        cell = self.liberty.gates[inst.getMaster().getName()]
        tied = 0
        for name in cell["enables"]:
            iterm = inst.findITerm(name)
            net = iterm.getNet() if iterm else None
            driver = driver_of(net) if net else None
            if isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName().startswith("TIEHI"):
                tied += 1
        return tied == 0

    def source(self, net):
        """Where a clock net comes from: ('gate', name), ('port', name), or what stops the trace."""
        seen = []
        result = None
        while result is None:
            if net is None:
                result = ("open", "")
                break
            if net.getId() in self.sources:
                result = self.sources[net.getId()]
                break
            seen.append(net.getId())
            driver = driver_of(net)
            if driver is None:
                result = ("undriven", net.getName())
            elif isinstance(driver, odb.dbITerm):
                inst = driver.getInst()
                master = inst.getMaster().getName()
                if master in self.liberty.gates:
                    kind = "gate" if self.gate_enabled(inst) else "gate_tied_high"
                    result = (kind, inst.getName())
                elif master in self.liberty.buffers:
                    net = inst.findITerm(self.liberty.buffers[master][0]).getNet()
                else:
                    result = ("logic", f"{inst.getName()} ({master})")
            else:
                result = ("port", driver.getName())
        for net_id in seen:
            self.sources[net_id] = result
        return result

    def flops(self):
        """Source of the clock of every flop of the level."""
        found = []
        for inst in self.block.getInsts():
            master = inst.getMaster().getName()
            if master in self.liberty.flops:
                iterm = inst.findITerm(self.liberty.flops[master])
                found.append((inst.getName(), self.source(iterm.getNet() if iterm else None)))
        return found


def main():
    parser = argparse.ArgumentParser(description="share of flops behind a clock gate")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--top")
    parser.add_argument("--partition")
    parser.add_argument("--min", type=float, default=90.0)
    args = parser.parse_args()
    paths = levels.level_paths(args.stage)
    top_def = args.top or paths["mipg"]
    partition_def = args.partition or paths["mipg_enc"]
    print(f"top {top_def}")
    print(f"partition {partition_def}")

    liberty = levels.Liberty("TT")
    _, partition = levels.load("mipg_enc", partition_def)
    _, top = levels.load("mipg", top_def)

    # Partition on its own
    partition_flops = ClockTracer(partition, liberty).flops()
    partition_kinds = collections.Counter(source[0] for _, source in partition_flops)
    if not partition_flops:
        raise levels.CheckError("the partition has no flops")

    # Top, and each partition instance's clock pins as the top drives them
    tracer = ClockTracer(top, liberty)
    top_flops = tracer.flops()
    top_kinds = collections.Counter(source[0] for _, source in top_flops)
    if not top_flops:
        raise levels.CheckError("the top has no flops")
    instances = [top.findInst(name) for name in levels.PARTITION_INSTANCES]
    if None in instances:
        raise levels.CheckError(f"the top lacks a partition instance of {levels.PARTITION_INSTANCES}")

    total = len(top_flops)
    gated = top_kinds["gate"]
    for inst in instances:
        inst_gated = 0
        for name, source in partition_flops:
            if source[0] == "gate":
                inst_gated += 1
            elif source[0] == "port":
                pin = inst.findITerm(source[1])
                if pin is None:
                    raise levels.CheckError(f"{inst.getName()} has no pin {source[1]}")
                if tracer.source(pin.getNet())[0] == "gate":
                    inst_gated += 1
        print(f"{inst.getName()}: {inst_gated} of {len(partition_flops)} flops gated")
        total += len(partition_flops)
        gated += inst_gated

    for level, kinds, count in (("mipg_enc", partition_kinds, len(partition_flops)), ("mipg", top_kinds, len(top_flops))):
        parts = ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items()))
        print(f"{level}: {count} flops, clock from {parts}")
    ungated = collections.Counter(source for _, source in top_flops if source[0] != "gate")
    for source, number in ungated.most_common(8):
        print(f"mipg ungated: {number} flops on {source[0]} {source[1]}")

    share = 100.0 * gated / total
    print(f"FIGURE gated_flops_pct_mipg_enc {100.0 * partition_kinds['gate'] / len(partition_flops):.1f}")
    print(f"FIGURE gated_flops_pct_mipg {100.0 * top_kinds['gate'] / len(top_flops):.1f}")
    print(f"FIGURE flops {total}")
    print(f"FIGURE gated_flops_pct {share:.1f}")
    print(f"limit: at least {args.min:.0f}% over all levels")
    return share >= args.min


if __name__ == "__main__":
    levels.run(main)
