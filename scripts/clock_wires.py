import argparse
import re
import sys


# Every USE CLOCK net must have the same connections and the same wire and via
# statements in both DEFs.
def clock_nets(path):
    """Net name -> (connections, routing statements) for every USE CLOCK net."""
    nets = {}
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(current)
                current = []
                if re.search(r"\+\s+USE\s+CLOCK\b", text):
                    match = re.match(r"-\s+(\S+)\s+(.*)$", text)
                    if not match:
                        raise ValueError(f"{path}: cannot read net '{text[:80]}'")
                    name, body = match.groups()
                    head, _, routing = body.partition("+ ROUTED")
                    connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
                    statements = tuple(sorted(s.strip() for s in re.split(r"\bNEW\b", routing.split(" + USE")[0])
                                              if s.strip()))
                    nets[name] = (connections, statements)
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Clock nets whose wires differ between two DEFs of one layout")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    try:
        before = clock_nets(arguments.before)
        after = clock_nets(arguments.after)
    except (OSError, ValueError) as error:
        print(f"FAIL clock-wires: {error}")
        return 1
    if not before or not after:
        print("FAIL clock-wires: a DEF has no clock net")
        return 1
    changed = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            changed.append((name, "is a clock net in only one DEF"))
        elif before[name][0] != after[name][0]:
            changed.append((name, "has other connections"))
        elif before[name][1] != after[name][1]:
            old, new = set(before[name][1]), set(after[name][1])
            changed.append((name, f"{len(old - new)} of {len(old)} wire and via statements gone, {len(new - old)} new"))
    wires = sum(len(routing) for _, routing in before.values())
    for name, text in changed:
        print(f"  {name} {text}")
    verdict = "FAIL" if changed else "PASS"
    print(f"{verdict} clock-wires: {len(changed)} of {len(before)} clock nets changed "
          f"({wires} wire and via statements compared)")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
