#!/usr/bin/env python3
import collections
import re
import sys


def statements(path, section):
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^{section} \d+ ;", line) is not None
                continue
            if line.startswith(f"END {section}"):
                return
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens[:-1]
                tokens = []


def components(path):
    placed = {}
    for tokens in statements(path, "COMPONENTS"):
        placed[tokens[1]] = " ".join(tokens[2:])
    return placed


def nets(path):
    found = {}
    for tokens in statements(path, "NETS"):
        name = tokens[1]
        start = tokens.index("+") if "+" in tokens else len(tokens)
        pins = frozenset(" ".join(tokens[index + 1:index + 3]) for index in range(2, start) if tokens[index] == "(")

        # a segment runs from ROUTED or NEW to the next NEW or property; it is counted under its via where it
        # ends in one, else under its layer
        segments = collections.Counter()
        current = None
        for token in tokens[start:] + ["+"]:
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "+"):
                if current:
                    kind = current[-1] if current[-1] != ")" else current[0]
                    segments[(kind, " ".join(current))] += 1
                current = [] if token != "+" else None
            elif current is not None:
                current.append(token)
        found[name] = (pins, segments)
    return found


def main():
    before_path, after_path = sys.argv[1:3]

    before_cells = components(before_path)
    after_cells = components(after_path)
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    changed = sorted(name for name in set(before_cells) & set(after_cells) if before_cells[name] != after_cells[name])
    print(f"components {len(before_cells)} and {len(after_cells)}: added {len(added)}, removed {len(removed)}, "
          f"master or place changed {len(changed)}")
    for name in (added + removed + changed)[:20]:
        print(f"  {name}: {before_cells.get(name, 'none')} -> {after_cells.get(name, 'none')}")

    before_nets = nets(before_path)
    after_nets = nets(after_path)
    names = set(before_nets) | set(after_nets)
    new_nets = [name for name in names if name not in before_nets]
    lost_nets = [name for name in names if name not in after_nets]
    reconnected = [name for name in names if name in before_nets and name in after_nets
                   and before_nets[name][0] != after_nets[name][0]]
    rerouted = [name for name in names if name in before_nets and name in after_nets
                and before_nets[name][1] != after_nets[name][1]]
    differing = [name for name in names if before_nets.get(name) != after_nets.get(name)]
    print(f"nets {len(before_nets)} and {len(after_nets)}: {len(differing)} differ, {len(new_nets)} added, "
          f"{len(lost_nets)} removed, and of the others {len(reconnected)} with other pins and {len(rerouted)} with other "
          f"wires")

    removed_segments = collections.Counter()
    added_segments = collections.Counter()
    empty = (frozenset(), collections.Counter())
    for name in differing:
        before = before_nets.get(name, empty)[1]
        after = after_nets.get(name, empty)[1]
        for (kind, _), count in (before - after).items():
            removed_segments[kind] += count
        for (kind, _), count in (after - before).items():
            added_segments[kind] += count
    print(f"{'layer or via':<14} {'removed':>8} {'added':>8}")
    for kind in sorted(set(removed_segments) | set(added_segments)):
        print(f"{kind:<14} {removed_segments[kind]:>8} {added_segments[kind]:>8}")

    before_special = list(statements(before_path, "SPECIALNETS"))
    after_special = list(statements(after_path, "SPECIALNETS"))
    print(f"special nets {'identical' if before_special == after_special else 'differ'}")

    # a change in metal alone keeps every component as it was
    if added or removed or changed:
        print(f"MISS def_diff components: {len(added)} added, {len(removed)} removed, {len(changed)} changed")
        sys.exit(1)


if __name__ == "__main__":
    main()
