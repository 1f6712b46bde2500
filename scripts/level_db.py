# =============================================================================
# level_db.py : a level's database with its views, and check reporting
# =============================================================================

import os
import re

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
ENGINE_LEF = os.path.join(ROOT, "build", "xcorr_engine", "abstract", "xcorr_engine.lef")


def load(path, level):
    """The block of a saved stage; at the top the engine's abstract comes first."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"))
    odb.read_lef(database, os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"))
    for size in ("256x32", "256x48", "256x64"):
        odb.read_lef(database, os.path.join(SRAM_LEF, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef"))
    if level == "xcorr_top":
        if not os.path.isfile(ENGINE_LEF):
            raise SystemExit(f"FAIL cannot read {ENGINE_LEF}")
        odb.read_lef(database, ENGINE_LEF)
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise SystemExit(f"FAIL cannot read {path}")
    return database.getChip().getBlock()


def spare_prefix():
    """The name prefix of every spare cell, as the flow sets it."""
    with open(os.path.join(ROOT, "flow", "lib", "stage.tcl")) as handle:
        found = re.search(r"^set\s+spare_prefix\s+(\S+)\s*$", handle.read(), re.M)
    if not found:
        raise SystemExit("FAIL flow/lib/stage.tcl sets no spare_prefix")
    return found.group(1)


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        self.misses += 0 if ok else 1
