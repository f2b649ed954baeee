#!/usr/bin/env python3

import argparse
import pathlib
import re


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--own", nargs="*", default=[], help="the project's own models, which win")
    parser.add_argument("--output", required=True)
    parser.add_argument("--flavours", default="R L SL")
    parser.add_argument("--clock-to-output", default="0.01",
                        help="delay of every flop and latch output, in the models' time unit")
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit)
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    own = set()
    for path in arguments.own:
        own |= module_names(pathlib.Path(path))

    # The kit ships RVT models only. The other flavours have the same function under another
    # suffix, so each module is written once per flavour.
    module_pattern = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b.*?^\s*endmodule\b",
                                re.MULTILINE | re.DOTALL)
    sequential = re.compile(r"^(DFF|SDF|DHL|DLL)")
    output_buffer = re.compile(r"^(\s*buf)\s*(\((?:QN|Q)\s*,)", re.MULTILINE)
    written = set()
    parts = []
    for source in sources:
        text = source.read_text()
        modules = list(module_pattern.finditer(text))
        rest = module_pattern.sub("", text)
        parts.append(rest)
        for match in modules:
            body = match.group(0)
            # Flop outputs change a little after the clock edge, so that a clock that reaches
            # a flop through buffers or a gate, one zero-delay step later than its neighbour,
            # still samples the neighbour's old state as the hardware does.
            if sequential.match(match.group(1)):
                body = output_buffer.sub(rf"\1 #({arguments.clock_to_output}) \2", body)
            for flavour in arguments.flavours.split():
                name = f"{match.group(1)}_ASAP7_75t_{flavour}"
                if name in own or name in written:
                    continue
                written.add(name)
                parts.append(body.replace(f"{match.group(1)}_ASAP7_75t_R", name))

    pathlib.Path(arguments.output).write_text("\n".join(parts) + "\n")
    print(f"{len(written)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
