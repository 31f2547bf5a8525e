#!/usr/bin/env python3
# Cell count case for the targets check

import argparse
from pathlib import Path

ROW_HEIGHT = 270
SITE_WIDTH = 54


def layout(design, hold, repair, inverters):
    """A DEF of unplaced cells: hold buffers, repair buffers, and registers each with an inverter on QN."""
    columns = 400
    rows = 40
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {columns * SITE_WIDTH} {rows * ROW_HEIGHT} ) ;", ""]
    for row in range(rows):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {orient} DO {columns} BY 1 STEP {SITE_WIDTH} 0 ;")
    components = [f"    - hold{index} BUFx2_ASAP7_75t_L ;" for index in range(1, hold + 1)]
    components += [f"    - rebuffer{index} BUFx2_ASAP7_75t_L ;" for index in range(1, repair + 1)]
    for index in range(inverters):
        components.append(f"    - u_unit.value\\[{index}\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;")
        components.append(f"    - u_unit._{index}_ INVx1_ASAP7_75t_L ;")
    lines += ["", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]
    nets = [f"    - u_unit.value_n\\[{index}\\] ( u_unit.value\\[{index}\\]$_DFF_P_ QN ) ( u_unit._{index}_ A ) ;"
            for index in range(inverters)]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write a partition and a top layout with release 1.0's "
                                     "hold buffers and one repair buffer and one inverter more than the limits.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Release 1.0's hold buffers; repair buffers and QN inverters one over the limits
    counts = {"sjp_partition": (5744, 2494, 2191), "sjp_top": (8356, 5702, 6826)}
    for design, (hold, repair, inverters) in counts.items():
        path = out / f"{design}.def"
        path.write_text(layout(design, hold, repair, inverters))
        print(f"cell_count_case: {path} with {hold} hold buffers, {repair} repair buffers, {inverters} QN inverters")


if __name__ == "__main__":
    main()
