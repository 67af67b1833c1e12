"""SLVT share of the standard cells of mipg, over both levels.

usage: openroad -python -exit scripts/vt_mix.py [--stage STAGE] [--top DEF] [--partition DEF] [--max PCT]

Cells are counted by instance, the partition twice, without fill, decap
and tap cells, which are physical only. The threshold voltage is read from
the kit's name suffix (_L, _SL, _R). The check fails above --max (32), on a
cell of no known threshold voltage, or when a DEF cannot be read; for
example a DEF that does not exist:

    openroad -python -exit scripts/vt_mix.py --stage nowhere
"""

import argparse
import collections

import levels


def count_cells(block):
    counts = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not levels.is_standard_cell(master) or levels.is_fill(master) or master.getType() == "CORE_WELLTAP":
            continue
        vt = levels.vt_of(master.getName())
        if vt is None:
            raise levels.CheckError(f"{inst.getName()} ({master.getName()}) has no known threshold voltage")
        counts[vt] += 1
    if not counts:
        raise levels.CheckError(f"{block.getName()} has no standard cells")
    return counts


def share(counts, vt):
    return 100.0 * counts[vt] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--top")
    parser.add_argument("--partition")
    parser.add_argument("--max", type=float, default=32.0)
    args = parser.parse_args()
    paths = levels.level_paths(args.stage)
    top_def = args.top or paths["mipg"]
    partition_def = args.partition or paths["mipg_enc"]
    print(f"top {top_def}")
    print(f"partition {partition_def}")

    _, partition = levels.load("mipg_enc", partition_def)
    _, top = levels.load("mipg", top_def)
    partition_counts = count_cells(partition)
    top_counts = count_cells(top)
    total = top_counts.copy()
    for _ in levels.PARTITION_INSTANCES:
        total.update(partition_counts)

    for level, counts in (("mipg_enc", partition_counts), ("mipg", top_counts), ("all", total)):
        parts = ", ".join(f"{vt} {counts[vt]}" for vt in ("LVT", "SLVT", "RVT"))
        print(f"{level}: {sum(counts.values())} cells, {parts}")
    print(f"FIGURE slvt_pct_mipg_enc {share(partition_counts, 'SLVT'):.1f}")
    print(f"FIGURE slvt_pct_mipg {share(top_counts, 'SLVT'):.1f}")
    print(f"FIGURE slvt_pct {share(total, 'SLVT'):.1f}")
    print(f"limit: at most {args.max:.0f}% over all levels")
    return share(total, "SLVT") <= args.max


if __name__ == "__main__":
    levels.run(main)
