import re
from collections import namedtuple

Component = namedtuple("Component", "name master status x y orient")
Row = namedtuple("Row", "site x y count_x count_y step_x step_y")

# orientations that turn a cell by 90 degrees
TURNED = {"E", "W", "FE", "FW"}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    name = words[1]
                    sizes[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"] and sizes[name]["class"] is None:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    return sizes


def plain_name(name):
    """Instance name without the escapes of DEF (u_core\\/u_trellis is u_core/u_trellis)."""
    return name.replace("\\", "")


def component(statement):
    words = statement.split()
    status = x = y = orient = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+" and words[index + 1] == "(":
            status = word
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            break
        if word == "UNPLACED" and words[index - 1] == "+":
            status = word
            break
    return Component(words[1], words[2], status, x, y, orient)


class Layout:
    """Header, rows and components of a DEF file; reading stops at the end of the components."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.declared = None
        self.components = []
        statement = ""
        inside = False
        with open(path) as stream:
            for line in stream:
                if inside:
                    if line.startswith("END COMPONENTS"):
                        break
                    statement += line
                    if statement.rstrip().endswith(";"):
                        self.components.append(component(statement))
                        statement = ""
                elif self.units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) == 4:
                        self.die = tuple(numbers)
                elif line.startswith("ROW "):
                    words = line.split()
                    self.rows.append(Row(words[2], *(int(words[i]) for i in (3, 4, 7, 9, 11, 12))))
                elif line.startswith("COMPONENTS"):
                    self.declared = int(line.split()[1])
                    inside = True

    def core(self, sizes, site_name):
        """Extent of the rows of one site, in DEF units; None without such rows."""
        boxes = []
        for row in self.rows:
            if row.site != site_name:
                continue
            site = sizes.get(row.site, {}).get("size")
            if site is None:
                raise SystemExit(f"FAIL inputs: site {row.site} of {self.path} is in no LEF")
            boxes.append((row.x, row.y, row.x + max(row.count_x - 1, 0) * row.step_x + site[0] * self.units,
                          row.y + max(row.count_y - 1, 0) * row.step_y + site[1] * self.units))
        if not boxes:
            return None
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def outline(item, sizes, units):
    """Box of a placed component in DEF units."""
    width, height = sizes[item.master]["size"]
    if item.orient in TURNED:
        width, height = height, width
    return (item.x, item.y, item.x + round(width * units), item.y + round(height * units))
