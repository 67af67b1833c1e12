"""Utilization of mipg over all levels.

usage: openroad -python -exit scripts/utilization.py [--stage STAGE] [--top DEF] [--partition DEF] [--low PCT] [--high PCT]

The figure is the area of the standard cells (taps included, fill and decap
left out) and SRAMs over the top's core area, where each partition instance
counts with its own cells and SRAMs instead of its outline. The check fails
outside --low and --high, or when a DEF cannot be read or a partition
instance is missing; for example the partition's DEF given as the top:

    openroad -python -exit scripts/utilization.py --top build/mipg_enc/place/mipg_enc.def
"""

import argparse
import re

import levels

# The core is sized at 62%, and its height is rounded up to the 2.16 um
# macro step, which can take the figure down to about 60.8% at the top.
LOW_PCT = 60.5
HIGH_PCT = 63.5


def scan_twin(master):
    """The scan flop that replaces a plain one after the floorplan, or the master itself."""
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    if not match:
        return master
    twin = master.getLib().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        raise levels.CheckError(f"no scan twin for {master.getName()}")
    return twin


def contents(block, partitions=None, scan_twins=False):
    """Cell and macro area of a level, with each partition instance replaced by its contents."""
    cells = 0.0
    macros = 0.0
    found = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if partitions is not None and master.getName() in partitions:
            cells += partitions[master.getName()][0]
            macros += partitions[master.getName()][1]
            found += 1
        elif levels.is_macro(master):
            macros += levels.master_area(block, master)
        elif levels.is_standard_cell(master) and not levels.is_fill(master):
            cells += levels.master_area(block, scan_twin(master) if scan_twins else master)
    return cells, macros, found


def core_area(block):
    core = block.getCoreArea()
    area = levels.area_um2(block, core.dx(), core.dy())
    if area <= 0:
        raise levels.CheckError(f"{block.getName()} has no core area (no rows)")
    return area


def measure(partition, top, scan_twins=False):
    """Utilization of each level on its own and of the whole design, in percent."""
    partition_cells, partition_macros, _ = contents(partition, scan_twins=scan_twins)
    top_cells, top_macros, found = contents(top, {"mipg_enc": (partition_cells, partition_macros)}, scan_twins)
    if found != len(levels.PARTITION_INSTANCES):
        raise levels.CheckError(f"the top holds {found} partition instances, not {len(levels.PARTITION_INSTANCES)}")
    result = {
        "mipg_enc": 100.0 * (partition_cells + partition_macros) / core_area(partition),
        "all": 100.0 * (top_cells + top_macros) / core_area(top),
    }
    print(f"mipg_enc: cells {partition_cells:.0f} um2, SRAMs {partition_macros:.0f} um2, core {core_area(partition):.0f} um2")
    print(f"all levels: cells {top_cells:.0f} um2, SRAMs {top_macros:.0f} um2, top core {core_area(top):.0f} um2")
    return result


def main():
    parser = argparse.ArgumentParser(description="utilization over all levels")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--top")
    parser.add_argument("--partition")
    parser.add_argument("--low", type=float, default=LOW_PCT)
    parser.add_argument("--high", type=float, default=HIGH_PCT)
    args = parser.parse_args()
    paths = levels.level_paths(args.stage)
    top_def = args.top or paths["mipg"]
    partition_def = args.partition or paths["mipg_enc"]
    print(f"top {top_def}")
    print(f"partition {partition_def}")

    _, partition = levels.load("mipg_enc", partition_def)
    _, top = levels.load("mipg", top_def)
    result = measure(partition, top)
    print(f"FIGURE utilization_pct_mipg_enc {result['mipg_enc']:.1f}")
    print(f"FIGURE utilization_pct {result['all']:.1f}")
    print(f"limit: {args.low:.1f}% to {args.high:.1f}% over all levels")
    return args.low <= result["all"] <= args.high


if __name__ == "__main__":
    levels.run(main)
