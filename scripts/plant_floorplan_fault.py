# ============================================================================
# plant_floorplan_fault.py : floorplan, scan and spare faults
# ============================================================================
# Run as: openroad -python -exit scripts/plant_floorplan_fault.py --def GOOD --lef FILE... --out BAD
#         [--scan | --spare gate|tie|group|island]

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with three floorplan faults, two scan faults or one spare fault.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scan", action="store_true", help="cut a chain and a scan enable instead")
    parser.add_argument("--spare", choices=SPARE_FAULTS, help="one fault in the spare islands instead")
    args = parser.parse_args()

    tech = Tech()
    for lef in args.lef:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readDef(str(args.def_file))
    block = design.getBlock()
    if args.scan:
        plant_scan(block)
    elif args.spare:
        SPARE_FAULTS[args.spare](block)
    else:
        plant_floorplan(block)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    design.writeDef(str(args.out))
    return 0


def plant_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]

    # Scan enable cut at one flop
    flops[0].findITerm("SE").disconnect()
    print(f"cut scan_en at {flops[0].getName()}")

    # Chain cut at another
    flops[-1].findITerm("SI").disconnect()
    print(f"cut the chain at {flops[-1].getName()}")


def plant_floorplan(block):
    die = block.getDieArea()
    notch_x = (die.xMin() + die.xMax()) // 2
    notch_y = (die.yMin() + die.yMax()) // 2

    # Cell in the notch
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE" and not inst.isFixed())
    cell.setLocation((notch_x + die.xMax()) // 2, (notch_y + die.yMax()) // 2)
    cell.setPlacementStatus("PLACED")
    print(f"moved {cell.getName()} into the notch")

    # Master core pin on the east edge
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getName().startswith("mst_"))
    bpin = next(iter(bterm.getBPins()))
    shape = next(iter(bpin.getBoxes()))
    layer, width, height = shape.getTechLayer(), shape.getDX(), shape.getDY()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    middle = (die.yMin() + notch_y) // 2
    odb.dbBox_create(bpin, layer, die.xMax() - width, middle, die.xMax(), middle + height)
    bpin.setPlacementStatus("PLACED")
    print(f"moved {bterm.getName()} to the east edge")

    # Routing blockage removed from M3
    for obstruction in list(block.getObstructions()):
        if obstruction.getBBox().getTechLayer() is not None and obstruction.getBBox().getTechLayer().getName() == "M3":
            odb.dbObstruction_destroy(obstruction)
    print("removed the M3 routing blockages")


def spare_cell(block, name):
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"no spare cell {name}")
    return inst


def plant_gate(block):
    inst = spare_cell(block, "spare_corner_03_nor1")
    odb.dbInst_destroy(inst)
    print("removed spare_corner_03_nor1")


# The input goes to the next island's tie net, which is still a tie net, only not its own.
def plant_tie(block):
    pin = spare_cell(block, "spare_checker_04_nand0").findITerm("A")
    net = block.findNet("spare_checker_05_hi")
    if net is None:
        raise SystemExit("no net spare_checker_05_hi")
    pin.disconnect()
    pin.connect(net)
    print("moved spare_checker_04_nand0/A to spare_checker_05_hi")


def plant_group(block):
    inst = spare_cell(block, "spare_strip_00_xor")
    group = inst.getGroup()
    if group is None:
        raise SystemExit("spare_strip_00_xor is in no group")
    group.removeInst(inst)
    print(f"took spare_strip_00_xor out of group {group.getName()}")


# The island moves 40 um along the row, east or west, whichever stays inside its fence.
def plant_island(block):
    dbu = block.getDbUnitsPerMicron()
    cells = [inst for inst in block.getInsts() if inst.getName().startswith("spare_master_00_")]
    if not cells:
        raise SystemExit("no island spare_master_00")
    fence = block.findRegion("master").getBoundaries()[0]
    west = min(inst.getBBox().xMin() for inst in cells)
    east = max(inst.getBBox().xMax() for inst in cells)
    step = 40 * dbu if east + 40 * dbu <= fence.xMax() else -40 * dbu
    if west + step < fence.xMin():
        raise SystemExit("spare_master_00 cannot move 40 um inside its fence")
    for inst in cells:
        status = inst.getPlacementStatus()
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + step, y)
        inst.setPlacementStatus(status)
    print(f"moved island spare_master_00 by {step / dbu:+.0f} um")


SPARE_FAULTS = {"gate": plant_gate, "tie": plant_tie, "group": plant_group, "island": plant_island}


if __name__ == "__main__":
    sys.exit(main())
