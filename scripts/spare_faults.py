# ============================================================================
# spare_faults.py  Layouts with faulty spare groups, for the spare check
# ============================================================================
#
# RFD_DEF=.../3_place.def RFD_OUT=DIR [RFD_SPARE_REGION=u_sbrf]
# openroad -python -exit scripts/spare_faults.py
#
# Writes three copies of the layout:
#   spares_region.def  every group whose middle lies in the register-file
#                      band (x 23 to 145 um, y 58 to 85 um, or the box of
#                      the layout's region RFD_SPARE_REGION) removed
#   spares_output.def  the output of spare_00_nand0 joined to a flop's D net
#   spares_clock.def   the clock pin of spare_00_dff0 moved from its tie net
#                      to a flop's clock net

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402  (OpenROAD's Python)
import layout_geometry as lg  # noqa: E402

BAND = (23.0, 58.0, 145.0, 85.0)


def first_flop(block):
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            return inst
    lg.fail("no scan flop in the layout")


# The register file's band of a derivative with another floorplan
def region_band(block, name):
    region = block.findRegion(name)
    if region is None or not region.getBoundaries():
        lg.fail("no region %s in the layout" % name)
    dbu = block.getDbUnitsPerMicron()
    boxes = region.getBoundaries()
    return (min(b.xMin() for b in boxes) / dbu, min(b.yMin() for b in boxes) / dbu,
            max(b.xMax() for b in boxes) / dbu, max(b.yMax() for b in boxes) / dbu)


def spare(block, name):
    inst = block.findInst(name)
    if inst is None:
        lg.fail("no %s in the layout" % name)
    return inst


def main():
    def_path = lg.need_env("RFD_DEF")
    out = lg.need_env("RFD_OUT")
    os.makedirs(out, exist_ok=True)

    # Groups in the band removed
    _, block = lg.read_layout(odb, def_path)
    dbu = block.getDbUnitsPerMicron()
    band = BAND
    if os.environ.get("RFD_SPARE_REGION"):
        band = region_band(block, os.environ["RFD_SPARE_REGION"])
    groups = {}
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            groups.setdefault(inst.getName().rsplit("_", 1)[0], []).append(inst)
    removed = 0
    for name, insts in groups.items():
        boxes = [inst.getBBox() for inst in insts]
        x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2.0 / dbu
        y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2.0 / dbu
        if band[0] <= x <= band[2] and band[1] <= y <= band[3]:
            for inst in insts:
                odb.dbInst_destroy(inst)
            removed += 1
    if removed == 0:
        lg.fail("no group lies in the register-file band")
    odb.write_def(block, os.path.join(out, "spares_region.def"))
    print("spare_faults: %d groups removed from the band" % removed)
    if band != BAND:
        print("spare_faults: band of region %s, x %.3f to %.3f um, y %.3f to %.3f um"
              % (os.environ["RFD_SPARE_REGION"], band[0], band[2], band[1], band[3]))

    # A spare output joined to a functional net
    _, block = lg.read_layout(odb, def_path)
    net = first_flop(block).findITerm("D").getNet()
    spare(block, "spare_00_nand0").findITerm("Y").connect(net)
    odb.write_def(block, os.path.join(out, "spares_output.def"))
    print("spare_faults: spare_00_nand0/Y joined to %s" % net.getName())

    # A spare flop on the clock
    _, block = lg.read_layout(odb, def_path)
    net = first_flop(block).findITerm("CLK").getNet()
    clock_pin = spare(block, "spare_00_dff0").findITerm("CLK")
    clock_pin.disconnect()
    clock_pin.connect(net)
    odb.write_def(block, os.path.join(out, "spares_clock.def"))
    print("spare_faults: spare_00_dff0/CLK moved to %s" % net.getName())


main()
