# ----------------------------------------------------------------------
# layout_data.py    DEF components and LEF sizes for the checks
# ----------------------------------------------------------------------

import re
import sys


class CheckError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1] if words[0] == "MACRO" else "site:" + words[1]
                elif words[0] == "SIZE" and name is not None:
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise CheckError(f"{path}: unparsed SIZE line: {line.strip()}")
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                elif words[0] == "END" and len(words) == 2 and name is not None and name.endswith(words[1]):
                    name = None
    if not sizes:
        raise CheckError("no MACRO SIZE found in " + " ".join(paths))
    return sizes


class Def:
    """Die, rows and components of one DEF file, in um."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        declared = None
        with open(path) as stream:
            text_iter = iter(stream)
            for line in text_iter:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    self.die = [n / self.units for n in numbers]
                elif line.startswith("ROW "):
                    self.rows.append(self._row(line))
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    self._components(text_iter)
                    break
        if self.units is None or self.die is None or declared is None:
            raise CheckError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
        if declared != len(self.components):
            raise CheckError(f"{path}: {len(self.components)} components read, {declared} declared")

    def _row(self, line):
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        if not match:
            raise CheckError(f"{self.path}: unparsed ROW line: {line.strip()}")
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        return (site, int(x) / self.units, int(y) / self.units, int(count_x), int(count_y), int(step_x) / self.units)

    def _components(self, lines):
        statement = ""
        for line in lines:
            if line.startswith("END COMPONENTS"):
                return
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if not match:
                raise CheckError(f"{self.path}: unparsed component: {statement.strip()[:120]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", rest)
            if not place:
                raise CheckError(f"{self.path}: no placement for {name}")
            status, x, y, orient = place.groups()
            location = None if status == "UNPLACED" else (int(x) / self.units, int(y) / self.units, orient)
            self.components.append((name, master, status, location))
            statement = ""
        raise CheckError(f"{self.path}: COMPONENTS section has no end")

    def core(self, sizes):
        if not self.rows:
            raise CheckError(f"{self.path}: no rows")
        boxes = []
        for site, x, y, count_x, count_y, step_x in self.rows:
            if "site:" + site not in sizes or count_y != 1:
                raise CheckError(f"{self.path}: row of site {site} not understood")
            width, height = sizes["site:" + site]
            boxes.append((x, y, x + count_x * step_x, y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def box(self, component, sizes):
        name, master, status, location = component
        if location is None:
            raise CheckError(f"{self.path}: {name} is not placed")
        if master not in sizes:
            raise CheckError(f"{self.path}: no LEF size for {master}")
        width, height = sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height


PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def report(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    failed = [line for line in lines if line.startswith("FAIL")]
    return 1 if failed or not lines else 0


def verdict(ok, rule, text):
    return f"{'PASS' if ok else 'FAIL'} {rule:<18} {text}"


def run(main):
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {'inputs':<18} {error}")
        sys.exit(2)
