"""Make an ECO's Vt swaps on a routed database with odb alone.

Usage: openroad -python -exit flow/scripts/eco_apply_swaps.py -- SOURCE.odb SWAPS.txt OUT.odb

SWAPS.txt holds one 'instance master' pair a line (written by
flow/scripts/eco.tcl with ECO_MOVES=vt). Each new master must have the old
one's size and pin shapes. The database is written only when every swap was
made and every connected signal net that had a wire still has it; otherwise
the script exits with status 1 and writes nothing.
"""

import sys

import odb

args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
if len(args) != 3:
    sys.exit(__doc__)
source, swaps_path, out = args


def pin_shapes(master, name):
    mterm = master.findMTerm(name)
    if mterm is None:
        return None
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for mpin in mterm.getMPins() for box in mpin.getGeometry())


def routed_nets(block):
    return {net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None}


db = odb.dbDatabase.create()
if odb.read_db(db, source) is None:
    sys.exit(f"eco_apply_swaps: cannot read {source}")
block = db.getChip().getBlock()
before = routed_nets(block)
pairs = []
with open(swaps_path) as handle:
    for line in handle:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2:
            sys.exit(f"eco_apply_swaps: unread line '{line}'")
        pairs.append(parts)
def find_inst(name):
    """The instance as the list writes it, or with its brackets escaped as
    the database keeps a flop's name (u_copy.beat_data\\[488\\]$_SDFF_PN0_)."""
    inst = block.findInst(name)
    if inst is None and "[" in name and "\\[" not in name:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    return inst


for name, master_name in pairs:
    inst = find_inst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"eco_apply_swaps: no instance {name} or master {master_name}")
    old = inst.getMaster()
    if old.getWidth() != master.getWidth() or old.getHeight() != master.getHeight():
        sys.exit(f"eco_apply_swaps: {name}: {master_name} is not the size of {old.getName()}")
    for mterm in old.getMTerms():
        if pin_shapes(old, mterm.getName()) != pin_shapes(master, mterm.getName()):
            sys.exit(f"eco_apply_swaps: {name}: pin {mterm.getName()} differs between {old.getName()} and {master_name}")
    if not inst.swapMaster(master):
        sys.exit(f"eco_apply_swaps: swapMaster failed on {name}")
lost = before - routed_nets(block)
if lost:
    sys.exit(f"eco_apply_swaps: {len(lost)} nets lost their wires: {sorted(lost)[:10]}")
odb.write_db(db, out)
print(f"eco_apply_swaps: {len(pairs)} swaps made, {len(before)} routed nets kept, written {out}")
