import re

from netlist import CheckError

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG (\d+)\))?\)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def read(path):
    """Duration and (T0, T1, TX, TC, IG) of every net, by its path from the file's root."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the activity file {path}: {error}")
    duration = None
    scope = []
    in_net = False
    nets = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            scope.append(unescape(line.split(None, 1)[1]))
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif scope:
                scope.pop()
        elif in_net:
            match = NET_LINE.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
            nets[".".join(scope + [unescape(match.group(1))])] = tuple(int(value or 0) for value in match.groups()[1:])
        elif not line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                                  "(DIVIDER", "(TIMESCALE", "(VENDOR", "(VERSION", "(DATE")):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if duration is None or not nets:
        raise CheckError(f"{path}: no duration or no net")
    return duration, nets
