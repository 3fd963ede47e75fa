"""Spare table of the spare stage, and the spare flops that it exempts from the scan chains."""
import os
import re

COLUMNS = ["name", "group", "cell", "index", "master", "x_um", "y_um", "orient", "status", "pins"]
# An ECO's table adds this last column: empty for a spare, non-empty (eco)
# for one that the ECO connected, which from then on counts as a design cell
USE = "use"
NAME = re.compile(r"spare_(\d\d)_([A-Za-z0-9]+)_(\d+)")
FLAVOR = "_ASAP7_75t_R"
SCAN_FLOP = "SDFH"


def read_spares(path):
    """Rows of a spare table by name, and what is wrong with it. No table and
    a table without rows both give no rows, as in a release without spares.
    Every row has a use, empty in a table without that column."""
    if path is None:
        return {}, []
    if not os.path.isfile(path):
        return {}, [f"spare table {path} missing"]
    rows = {}
    faults = []
    header = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(",")
        if header is None:
            header = fields
            if fields not in (COLUMNS, COLUMNS + [USE]):
                faults.append(f"spare table {path}: line {number} is '{line}', not the header {','.join(COLUMNS)}"
                              f" with or without a last column {USE}")
                return {}, faults
            continue
        if len(fields) != len(header):
            faults.append(f"spare table line {number}: {len(fields)} fields, {len(header)} expected")
            continue
        row = dict(zip(header, fields))
        row.setdefault(USE, "")
        name = NAME.fullmatch(row["name"])
        if not name or name.groups() != (row["group"], row["cell"], row["index"]) \
                or row["master"] != row["cell"] + FLAVOR:
            faults.append(f"spare table line {number}: {row['name']} ({row['master']}) is not named "
                          f"spare_GROUP_CELL_INDEX after its group {row['group']}, cell {row['cell']} "
                          f"and index {row['index']} with a master of that cell")
            continue
        if row["name"] in rows:
            faults.append(f"spare table line {number}: {row['name']} listed twice")
        rows[row["name"]] = row
    return rows, faults


def plain(name):
    return name[1:] if name.startswith("\\") else name


def some(names, one, many):
    """One fault for a list of names: the name itself, or the count and the first."""
    names = sorted(names)
    if len(names) == 1:
        return f"{names[0]} {one}"
    return f"{len(names)} {many}, such as {names[0]}"


def used(table):
    """Rows that an ECO connected, by name."""
    return {name: row for name, row in table.items() if row[USE]}


def exempt(table, masters, chain_of):
    """Scan flops that the table exempts, and the faults: a spare of the
    netlist that the table does not list, a row whose instance is missing or
    of another master, and an unused spare in a chain. masters gives each
    instance's master and chain_of the chain of each chained flop, both by
    plain name. A used spare flop is exempted from nothing, so the caller
    holds it to the chains like any design flop."""
    faults = []
    unlisted = [name for name in masters if name.startswith("spare_") and name not in table]
    if unlisted:
        faults.append(some(unlisted, "is in the netlist but not in the spare table",
                           "spares of the netlist are not in the spare table"))
    missing = [name for name in table if name not in masters]
    if missing:
        faults.append(some(missing, "of the spare table has no instance in the netlist",
                           "spares of the table have no instance in the netlist"))
    for name in sorted(table):
        if name in masters and masters[name] != table[name]["master"]:
            faults.append(f"{name} is {masters[name]} in the netlist, {table[name]['master']} in the spare table")
    flops = {name for name in table if masters.get(name, "").startswith(SCAN_FLOP) and not table[name][USE]}
    for name in sorted(flops & set(chain_of)):
        faults.append(f"spare {name} is in chain {chain_of[name]}")
    return flops - set(chain_of), faults


def summary(table, exempted):
    connected = used(table)
    if not connected:
        return (f"spares: {len(table)} in the table, {len(exempted)} of them scan flops in no chain "
                "and exempted from the chains")
    flops = sorted(name for name, row in connected.items() if row["master"].startswith(SCAN_FLOP))
    return (f"spares: {len(table)} in the table, {len(connected)} of them used and held as design cells "
            f"({len(flops)} scan flop{'s' * (len(flops) != 1)}{': ' + ', '.join(flops) if flops else ''}), "
            f"{len(exempted)} scan flops in no chain and exempted from the chains")
