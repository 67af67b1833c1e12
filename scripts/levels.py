# Layout levels of mipg in OpenROAD's database, with the kit's cell classes

import glob
import gzip
import os
import re
import sys
import traceback

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEF = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")
]
SRAM_LEF = {
    "mipg_enc": ["fakeram7_64x256.lef"],
    "mipg": ["fakeram7_64x256.lef", "fakeram7_256x32.lef"],
}
PARTITION_LEF = "build/mipg_enc/views/mipg_enc.lef"
PARTITION_INSTANCES = ("u_enc_l1", "u_enc_l23")
VT_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}


class CheckError(Exception):
    pass


def run(main):
    """Run a check, so that a crash or a missing input ends as FAIL."""
    try:
        passed = main()
    except CheckError as error:
        print(f"ERROR {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print("PASS" if passed else "FAIL")
    sys.stdout.flush()
    sys.exit(0 if passed else 1)


def need_file(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")
    return path


def load(level, def_path, partition_lef=PARTITION_LEF):
    """Read one level's DEF over the kit's LEF into a database of its own."""
    db = odb.dbDatabase.create()
    lefs = KIT_LEF + [os.path.join(PLATFORM, "lef", name) for name in SRAM_LEF[level]]
    if level == "mipg":
        lefs.append(partition_lef)
    for lef in lefs:
        need_file(lef)
        odb.read_lef(db, lef)
    if db.getTech() is None or not db.getLibs():
        raise CheckError("the kit's LEF gave no technology or cells")
    need_file(def_path)
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"cannot read {def_path}")
    block = chip.getBlock()
    if block.getName() != level:
        raise CheckError(f"{def_path} holds design {block.getName()}, not {level}")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, width, height):
    units = block.getDbUnitsPerMicron()
    return width * height / (units * units)


def master_area(block, master):
    return area_um2(block, master.getWidth(), master.getHeight())


def is_fill(master):
    return master.getType() == "CORE_SPACER"


def is_standard_cell(master):
    return master.getType().startswith("CORE")


def is_macro(master):
    return master.getType().startswith("BLOCK")


def vt_of(name):
    for suffix, vt in VT_SUFFIX.items():
        if name.endswith(suffix):
            return vt
    return None


class Liberty:
    """Cell classes from the kit's Liberty: flops, clock gates, buffers and inverters."""

    def __init__(self, corner="TT"):
        self.flops = {}
        self.gates = {}
        self.buffers = {}
        paths = []
        for family in ("SEQ", "INVBUF"):
            for vt in ("LVT", "SLVT", "RVT"):
                pattern = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*")
                found = sorted(glob.glob(pattern))
                if not found:
                    raise CheckError(f"no Liberty file matches {pattern}")
                paths.extend(found)
        for path in paths:
            self._read(path)
        if not self.flops or not self.gates or not self.buffers:
            raise CheckError("the kit's Liberty gave no flops, clock gates or buffers")

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        pins = {}
        kind = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    self._store(cell, kind, pins)
                    cell, kind, pins, pin = match.group(1), None, {}, None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    pins[pin] = {"direction": None, "function": None, "clock": False}
                elif line.startswith("ff (") or line.startswith("ff("):
                    kind = kind or "flop"
                elif line.startswith("clock_gating_integrated_cell"):
                    kind = "gate"
                elif pin and line.startswith("direction"):
                    pins[pin]["direction"] = line.split(":")[1].strip(" ;")
                elif pin and line.startswith("function"):
                    pins[pin]["function"] = line.split(":", 1)[1].strip(' ;"')
                elif pin and re.match(r"clock\s*:\s*true", line):
                    pins[pin]["clock"] = True
        self._store(cell, kind, pins)

    def _store(self, cell, kind, pins):
        if cell is None:
            return
        clocks = [name for name, pin in pins.items() if pin["clock"]]
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        if kind == "flop":
            if len(clocks) != 1:
                raise CheckError(f"flop {cell} has clock pins {clocks}")
            self.flops[cell] = clocks[0]
        elif kind == "gate":
            enables = [name for name in inputs if name not in clocks]
            if len(clocks) != 1 or len(outputs) != 1:
                raise CheckError(f"clock gate {cell} has clock pins {clocks} and outputs {outputs}")
            self.gates[cell] = {"clock": clocks[0], "output": outputs[0], "enables": enables}
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (pins[outputs[0]]["function"] or "").replace(" ", "")
            if function in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                self.buffers[cell] = (inputs[0], outputs[0])


def level_paths(stage, build="build"):
    """The DEF of each level at a stage (floorplan, place or final)."""
    return {
        "mipg_enc": os.path.join(build, "mipg_enc", stage, "mipg_enc.def"),
        "mipg": os.path.join(build, "mipg", stage, "mipg.def"),
    }
