#!/usr/bin/env python3
import argparse
import re
import sys


def net_section(text):
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    return start, end


def entries(body):
    # One entry starts at each "- NAME" line and runs to the next.
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(?:.*\n)*?.*;\s*$", body, re.M):
        name = match.group(1)
        found[name] = match.group(0)
        order.append(name)
    return found, order


def main():
    parser = argparse.ArgumentParser(description="put the changed nets' routes into the start DEF")
    parser.add_argument("start")
    parser.add_argument("changes")
    parser.add_argument("touched")
    parser.add_argument("output")
    args = parser.parse_args()

    start_text = open(args.start).read()
    changes_text = open(args.changes).read()
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    if not touched:
        print("a1_splice_def: ERROR: no changed nets are listed", file=sys.stderr)
        return 1

    start_head, start_end = net_section(start_text)
    change_head, change_end = net_section(changes_text)
    start_nets, order = entries(start_text[start_head.end():start_end])
    changed_nets, _ = entries(changes_text[change_head.end():change_end])
    if len(start_nets) != int(start_head.group(1)):
        print("a1_splice_def: ERROR: read %d of %s nets in %s" % (len(start_nets), start_head.group(1), args.start),
              file=sys.stderr)
        return 1

    # DEF escapes brackets in names; the list of changed nets does not.
    def key(name):
        return name.replace("\\", "")

    start_keys = {key(name): name for name in start_nets}
    change_keys = {key(name): name for name in changed_nets}
    replaced = 0
    added = []
    for name in map(key, touched):
        if name not in change_keys:
            print("a1_splice_def: ERROR: changed net %s is not in %s" % (name, args.changes), file=sys.stderr)
            return 1
        entry = changed_nets[change_keys[name]]
        if "+ ROUTED" not in entry and entry.count("(") > 2:
            print("a1_splice_def: ERROR: changed net %s has no route" % name, file=sys.stderr)
            return 1
        if name in start_keys:
            start_nets[start_keys[name]] = entry
            replaced += 1
        else:
            added.append(change_keys[name])
            start_nets[change_keys[name]] = entry

    body = "".join(start_nets[name] + "\n" for name in order + added)
    header = "NETS %d ;\n" % (len(order) + len(added))
    output = start_text[:start_head.start()] + header + body.rstrip("\n") + start_text[start_end:]
    open(args.output, "w").write(output)
    print("a1_splice_def: %d nets replaced, %d added, %d kept" % (replaced, len(added), len(order) - replaced))
    return 0


if __name__ == "__main__":
    sys.exit(main())
