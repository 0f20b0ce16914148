#!/usr/bin/env python3
# ============================================================================
# gate_models.py
# Kit cell models renamed for the netlist's Vt flavours
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)", re.MULTILINE)


def project_modules(folders):
    names = set()
    for folder in folders:
        for path in Path(folder).glob("*.sv"):
            names.update(MODULE.findall(path.read_text()))
    return names


def drop_module(text, name):
    pattern = re.compile(rf"^module\s+{name}\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
    return pattern.sub("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--flavour", action="append", required=True,
                        help="cell name suffix to make, such as L or SL")
    parser.add_argument("--skip", action="append", default=[],
                        help="folder of the project's own models, which take precedence")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(args.kit) / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        print(f"gate_models: kit models missing in {args.kit}", file=sys.stderr)
        return 1
    own = project_modules(args.skip)

    # The primitives are guarded by macros, so the second copy reuses them
    written = 0
    with open(args.out, "w") as out:
        for flavour in args.flavour:
            for path in sources:
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text())
                for name in set(MODULE.findall(text)) & own:
                    text = drop_module(text, name)
                written += len(MODULE.findall(text))
                out.write(f"// {path.name}, cells renamed to _{flavour}\n")
                out.write(text)
                out.write("\n")
    print(f"gate_models: {written} cell models in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
