# Names under which shell cells are kept in the committed placement
#
# The packer numbers the carry cells it creates from one count over the whole netlist, so the
# same shell carry cell has another number in each image. Such a cell is kept under its type and
# the nets on its ports instead, which come from the shell netlist and are the same in both
# images. A net the packer made itself is named by the cells on it, in the same way.
RENAMED = "$nextpnr_"
DEPTH = 3


def shell_key(name, cell, depth=DEPTH, seen=None):
    if not name.startswith(RENAMED):
        return name
    seen = (seen or set()) | {name}
    parts = []
    for port, info in cell.ports:
        net = info.net
        if net is None:
            continue
        if not net.name.startswith(RENAMED):
            parts.append(f"{port}={net.name}")
            continue
        if depth == 0:
            continue
        ends = [] if net.driver.cell is None else [net.driver.cell]
        # The users vector iterates only in a plain loop
        for user in net.users:
            ends.append(user.cell)
        others = sorted(shell_key(other.name, other, depth - 1, seen) for other in ends if other.name not in seen)
        parts.append(f"{port}~(" + ",".join(others) + ")")
    return f"{RENAMED}{cell.type}:" + "|".join(sorted(parts))
