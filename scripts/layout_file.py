# ============================================================================
# layout_file.py : outline and bumps of a layout file
# ============================================================================

from pathlib import Path

# Release 1.3, which has no layout file
WIDTH         = 194.4
PADS_PER_RAIL = 12
BUMP_PITCH    = 50.0


class LayoutError(Exception):
    pass


class Layout:
    """Entries of a layout file, one key and its values a line, with release 1.3's values for those it lacks."""

    def __init__(self, path=None):
        self.path = path
        self.entries = {}
        if path is None:
            return
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise LayoutError(f"{path}: {error.strerror}") from None
        for line in lines:
            fields = line.split("#", 1)[0].split()
            if fields:
                self.entries[fields[0]] = fields[1:]
        if not self.entries:
            raise LayoutError(f"{path}: no entries")

    @property
    def given(self):
        return self.path is not None

    @property
    def name(self):
        return Path(self.path).stem.removeprefix("layout_") if self.given else None

    def words(self, key):
        return self.entries.get(key, [])

    def numbers(self, key, default=(), count=None):
        if key not in self.entries:
            return list(default) if isinstance(default, tuple) else default
        text = self.entries[key]
        try:
            values = [float(value) for value in text]
        except ValueError:
            raise LayoutError(f"{self.path}: {key} takes numbers, not '{' '.join(text)}'") from None
        if count is not None and len(values) != count:
            raise LayoutError(f"{self.path}: {key} takes {count} values, not {len(values)}")
        return values

    @property
    def width(self):
        return self.numbers("width", [WIDTH], 1)[0]

    @property
    def pads_per_rail(self):
        count = self.numbers("bump_pads_per_rail", [PADS_PER_RAIL], 1)[0]
        if count != int(count) or count < 1:
            raise LayoutError(f"{self.path}: bump_pads_per_rail is not a count")
        return int(count)

    def bump_centres(self, pad, pitch=BUMP_PITCH):
        """Pad centres of each rail wholly over the L, where the grid places them, or None if the file gives no
        lattice. The pads stand half a pitch apart along each row and a pitch apart between rows, the rails
        alternating along each row and from row to row."""
        lattice = self.numbers("bump_lattice", None, 2)
        if lattice is None:
            return None
        rails = self.entries.get("bump_rails", ["alternate"])
        if rails != ["alternate"]:
            raise LayoutError(f"{self.path}: bump_rails '{' '.join(rails)}' is not understood")
        first_x, first_y = lattice
        width = height = self.width
        half, step = pad / 2, pitch / 2
        centres = {"VDD": [], "VSS": []}
        row = 0
        while first_y + row * pitch + half <= height:
            y = first_y + row * pitch
            column = 0
            while first_x + column * step + half <= width:
                x = first_x + column * step
                if not (x + half > width / 2 and y + half > height / 2):
                    centres["VSS" if (row + column) % 2 else "VDD"].append((x, y))
                column += 1
            row += 1
        return centres
