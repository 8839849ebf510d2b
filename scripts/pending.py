# ============================================================================
# pending.py : rows of signoff/pending that name an own check's item
# ============================================================================

from pathlib import Path


def pending_items(path, config, check):
    """Items of one own check that stand pending for one configuration. A row's key has no colon, and reads
    CONFIG.CHECK.ITEM with the item's slashes as dots, for example laiwu_l1d.check_floorplan.scan.balance."""
    if not path:
        return set()
    prefix = f"{config}.{check}."
    items = set()
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" in key or not key.startswith(prefix):
            continue
        items.add(key[len(prefix):].replace(".", "/"))
    return items
