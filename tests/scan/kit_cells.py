#!/usr/bin/env python3
"""Write the kit's cell models for every threshold voltage into a build folder."""

import argparse
import pathlib
import re
import sys

MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
SUFFIXES = ("L", "SL")


def write_models(model_dir: pathlib.Path, out_dir: pathlib.Path) -> list[pathlib.Path]:
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for name in MODEL_FILES:
        source = model_dir / name
        if not source.is_file():
            raise SystemExit(f"kit_cells: missing {source}")
        text = source.read_text()
        files.append(source.resolve())

        # The kit models RVT cells only. LVT and SLVT cells behave the same, so
        # we rename the cells in copies. The UDPs inside are guarded by `ifdef,
        # so every copy reuses the first definition.
        for suffix in SUFFIXES:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            target = out_dir / name.replace("_RVT_", f"_{suffix}VT_").replace("empty.v", f"empty_{suffix}.v")
            target.write_text(f"// Written by tests/scan/kit_cells.py from {source}\n" + renamed)
            files.append(target.resolve())
    return files


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model_dir", type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--list", type=pathlib.Path, help="file list to write, one model a line")
    args = parser.parse_args()

    files = write_models(args.model_dir, args.out_dir)
    if args.list:
        args.list.write_text("".join(f"{path}\n" for path in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
