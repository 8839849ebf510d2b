# ============================================================================
# plant_floorplan_fault.py : floorplan, scan and spare faults
# ============================================================================
# Run as: openroad -python -exit scripts/plant_floorplan_fault.py --def GOOD --lef FILE... --out BAD
#         [--scan | --spare gate|tie|group|island|channel] [--layout FILE]

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import odb  # noqa: E402
from check_floorplan import Layout  # noqa: E402
from openroad import Design, Tech  # noqa: E402

FENCE_GAP_FAULT_UM = 33.0


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with three floorplan faults, two scan faults or one spare fault.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scan", action="store_true", help="cut a chain and a scan enable instead")
    parser.add_argument("--spare", choices=[*SPARE_FAULTS, "channel"], help="one fault in the spare islands instead")
    parser.add_argument("--layout", type=Path, help="a layout file, which adds the faults of its floorplan")
    args = parser.parse_args()
    layout = Layout(args.layout) if args.layout else None
    if args.spare == "channel" and layout is None:
        raise SystemExit("--spare channel needs the --layout file that names the channels")

    tech = Tech()
    for lef in args.lef:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readDef(str(args.def_file))
    block = design.getBlock()
    if args.scan:
        plant_scan(block)
    elif args.spare == "channel":
        plant_channel(block, layout)
    elif args.spare:
        SPARE_FAULTS[args.spare](block)
    else:
        plant_floorplan(block)
        if layout:
            plant_layout(block)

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


def plant_layout(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    half_x = (die.xMin() + die.xMax()) // 2
    half_y = (die.yMin() + die.yMax()) // 2

    # Fence box moved: the checker box nearest the master fence comes to 33 um from it, between the rule's
    # 30 um and the plan's 35 um, so that only the plan's item fails.
    def gaps(a, b):
        return max(0, b.xMin() - a.xMax(), a.xMin() - b.xMax()), max(0, b.yMin() - a.yMax(), a.yMin() - b.yMax())

    checker = block.findRegion("checker")
    pairs = [(math.hypot(*gaps(a, b)), a, b) for a in block.findRegion("master").getBoundaries() for b in checker.getBoundaries()]
    gap, near, box = min(pairs, key=lambda pair: pair[0])
    dx, dy = gaps(near, box)
    target = FENCE_GAP_FAULT_UM * dbu
    if dy == 0 or dx >= target:
        raise SystemExit(f"the lanes' nearest boxes are {gap / dbu:.1f} um apart and do not face along y")
    step = round(dy - math.sqrt(target ** 2 - dx ** 2))
    step = step if box.yMax() <= near.yMin() else -step
    x0, y0, x1, y1 = box.xMin(), box.yMin() + step, box.xMax(), box.yMax() + step
    odb.dbBox_destroy(box)
    odb.dbBox_create(checker, x0, y0, x1, y1)
    print(f"moved a checker fence box by {step / dbu:+.2f} um in y, {gap / dbu:.2f} um from the master fence before")

    # VDD bump removed
    pads = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"VDD_bump_\d+", bterm.getName())),
                  key=lambda bterm: int(bterm.getName().rsplit("_", 1)[1]))
    if not pads:
        raise SystemExit("no VDD_bump_N pins")
    name = pads[-1].getName()
    odb.dbBTerm_destroy(pads[-1])
    print(f"removed bump pin {name}")

    # Check macro moved into the band along x = W/2 and the pin room below the notch edge
    inst = next((inst for inst in block.getInsts() if re.fullmatch(r"u_check_b0[./]u_macro", inst.getName().replace("\\", ""))), None)
    if inst is None:
        raise SystemExit("no check macro u_check_b0")
    height = inst.getBBox().getDY()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(half_x + 3 * dbu, half_y - 2 * dbu - height)
    inst.setPlacementStatus(status)
    print(f"moved {inst.getName()} to ({(half_x + 3 * dbu) / dbu:.2f}, {(half_y - 2 * dbu - height) / dbu:.2f})")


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


# Every corner island in the first data channel of the layout file is taken out, with its cells.
def plant_channel(block, layout):
    dbu = block.getDbUnitsPerMicron()
    channels = layout.boxes("spare_channel")
    if not channels:
        raise SystemExit(f"no spare_channel in {layout.path}")
    channel = channels[0]
    islands = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"(spare_corner_\d\d)_\w+", inst.getName().replace("\\", ""))
        if match:
            islands.setdefault(match[1], []).append(inst)
    inside = sorted(name for name, cells in islands.items()
                    if all(channel.x0 * dbu <= inst.getBBox().xMin() and inst.getBBox().xMax() <= channel.x1 * dbu
                           and channel.y0 * dbu <= inst.getBBox().yMin() and inst.getBBox().yMax() <= channel.y1 * dbu for inst in cells))
    if not inside:
        raise SystemExit(f"no corner island in the channel {channel}")
    for name in inside:
        for inst in islands[name]:
            odb.dbInst_destroy(inst)
    print(f"removed {len(inside)} islands of the channel {channel}: {', '.join(inside)}")


SPARE_FAULTS = {"gate": plant_gate, "tie": plant_tie, "group": plant_group, "island": plant_island}


if __name__ == "__main__":
    sys.exit(main())
