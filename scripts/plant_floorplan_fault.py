# ============================================================================
# plant_floorplan_fault.py : floorplan and scan faults for check_floorplan
# ============================================================================
# Run as: openroad -python -exit scripts/plant_floorplan_fault.py --def GOOD --lef FILE... --out BAD [--scan]

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with three floorplan faults, or two scan faults.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scan", action="store_true", help="cut a chain and a scan enable instead")
    args = parser.parse_args()

    tech = Tech()
    for lef in args.lef:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readDef(str(args.def_file))
    block = design.getBlock()
    if args.scan:
        plant_scan(block)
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


if __name__ == "__main__":
    sys.exit(main())
