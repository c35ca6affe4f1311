# ----------------------------------------------------------------------------
# cell_models.py  Run-time copies of the kit's cell models for each flavour
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.kit_models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no cell models in {args.kit_models}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The kit ships RVT models only, and repeats its table primitives in
    # several files. Each flavour gets renamed copies, and the primitives
    # go into one file of their own that is read first.
    primitives = {}
    files = []
    for source in sources:
        text = source.read_text()
        for block in PRIMITIVE.findall(text):
            name = block.split()[1]
            primitives.setdefault(name, block)
        text = PRIMITIVE.sub("", text)
        for flavour in FLAVOURS:
            target = out / f"{flavour}_{source.name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)

    if not primitives:
        sys.exit("no table primitives in the kit's models")
    primitive_file = out / "primitives.v"
    primitive_file.write_text("".join(primitives.values()))

    listing = [str(primitive_file.resolve())] + [str(path.resolve()) for path in files]
    (out / "cells.f").write_text("\n".join(listing) + "\n")
    print(f"{len(files)} model files, {len(primitives)} primitives in {out}")


if __name__ == "__main__":
    main()
