#!/usr/bin/env python3
import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\(", re.MULTILINE)
FLOP_MASTERS = ("DFF", "SDF")


def fail(message):
    print("A1 REGISTER NAMES FAIL: " + message)
    sys.exit(1)


def flops(text):
    names = {}
    for master, name in INSTANCE.findall(text):
        if master.startswith(FLOP_MASTERS):
            names[name.lstrip("\\")] = master
    return names


# The register's RTL name, without the kind of flop that synthesis appends ($_SDFFE_PP1P_)
def register(name):
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edit record of the A1 change (JSON)")
    parser.add_argument("--synth", required=True, help="A1's synthesized netlist")
    parser.add_argument("--routed", required=True, help="A1's routed netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edits = json.load(open(args.edits))
    if "flop" not in edits:
        fail("the edit record names no spare flop")
    used = edits["flop"] if isinstance(edits["flop"], list) else [edits["flop"]]

    synth = flops(open(args.synth).read())
    routed_text = open(args.routed).read()
    routed = flops(routed_text)
    if not synth or not routed:
        fail("no flops found in %s" % (args.synth if not synth else args.routed))

    # RTL registers without a flop of their name in the routed netlist are those that the change
    # put into spares; every other routed flop keeps its synthesized name.
    routed_registers = {register(name) for name in routed}
    missing = sorted(name for name in synth if register(name) not in routed_registers)
    for flop in used:
        if flop not in routed:
            fail("spare flop %s of the edit record is not in the routed netlist" % flop)
        if register(flop) in {register(name) for name in synth}:
            fail("spare flop %s of the edit record is also a synthesized register" % flop)
    if len(missing) != len(used):
        fail("%d synthesized registers have no flop of their name (%s), against %d spare flops used (%s)"
             % (len(missing), ", ".join(missing) or "none", len(used), ", ".join(used)))
    if len(used) > 1:
        fail("several spare flops are used, and the edit record does not pair them with registers")

    # The pairing is only a name: it changes no connection, so a proof on the copy holds for the
    # routed netlist as written.
    pairs = dict(zip(used, missing))
    text = routed_text
    for flop, rtl_name in pairs.items():
        pattern = re.compile(r"^(\s*%s\s+)%s(\s*\()" % (re.escape(routed[flop]), re.escape(flop)), re.MULTILINE)
        text, count = pattern.subn(lambda match: "%s\\%s %s" % (match.group(1), rtl_name, match.group(2)), text)
        if count != 1:
            fail("found %d instances of %s to rename" % (count, flop))
        print("A1 REGISTER NAMES: %s (%s) holds %s" % (flop, routed[flop], rtl_name))
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
