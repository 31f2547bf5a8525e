#!/usr/bin/env python3
# Cell count case for the targets check

import argparse
from pathlib import Path

ROW_HEIGHT = 270
SITE_WIDTH = 54

# One spare cluster: name in the cluster, master, tie net of its inputs
SPARE_MIX = (("sdfh_0", "SDFHx1", "lo"), ("sdfh_1", "SDFHx1", "lo"), ("nand2_0", "NAND2x1", "lo"),
             ("nand2_1", "NAND2x1", "lo"), ("nor2_0", "NOR2x1", "hi"), ("nor2_1", "NOR2x1", "hi"),
             ("aoi22_0", "AOI22x1", "lo"), ("oai22_0", "OAI22x1", "hi"), ("xor2_0", "XOR2x1", "lo"),
             ("inv_0", "INVx2", "lo"), ("inv_1", "INVx2", "lo"), ("buf_0", "BUFx4", "lo"), ("buf_1", "BUFx4", "lo"),
             ("delay_0", "HB2xp67", "lo"), ("delay_1", "HB4xp67", "lo"), ("tielo_0", "TIELOx1", None),
             ("tiehi_0", "TIEHIx1", None))
SPARE_INPUTS = {"SDFHx1": ("D",), "NAND2x1": ("A", "B"), "NOR2x1": ("A", "B"), "AOI22x1": ("A1", "A2", "B1", "B2"),
                "OAI22x1": ("A1", "A2", "B1", "B2"), "XOR2x1": ("A", "B"), "INVx2": ("A",), "BUFx4": ("A",),
                "HB2xp67": ("A",), "HB4xp67": ("A",)}


def spare_cluster(index):
    """Components and nets of one free spare cluster, its flops chained from QN to SI."""
    name = f"spare_c{index:02d}"
    components = [f"    - {name}_{cell} {master}_ASAP7_75t_L ;" for cell, master, _ in SPARE_MIX]
    ties = {"lo": [f"( {name}_tielo_0 L )"], "hi": [f"( {name}_tiehi_0 H )"]}
    for cell, master, tie in SPARE_MIX:
        for pin in SPARE_INPUTS.get(master, ()) if tie else ():
            ties[tie].append(f"( {name}_{cell} {pin} )")
    nets = [f"    - {name}_{tie} {' '.join(pins)} ;" for tie, pins in ties.items()]
    nets.append(f"    - {name}_sdfh_0_scan_q ( {name}_sdfh_0 QN ) ( {name}_sdfh_1 SI ) ;")
    return components, nets


def layout(design, hold, repair, inverters, spares):
    """A DEF of unplaced cells: hold buffers, repair buffers, registers each with an inverter on QN, and
    free spare clusters."""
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
    nets = [f"    - u_unit.value_n\\[{index}\\] ( u_unit.value\\[{index}\\]$_DFF_P_ QN ) ( u_unit._{index}_ A ) ;"
            for index in range(inverters)]
    for index in range(spares):
        cluster_components, cluster_nets = spare_cluster(index)
        components += cluster_components
        nets += cluster_nets
    lines += ["", f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", ""]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write a partition and a top layout with release 1.0's "
                                     "hold buffers, one repair buffer and one inverter more than the limits, "
                                     "and free spare clusters, which must count in none of them.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Release 1.0's hold buffers; repair buffers and QN inverters one over the
    # limits; as many spare clusters as release 1.3 placed
    counts = {"sjp_partition": (5744, 2494, 2191, 27), "sjp_top": (8356, 5702, 6826, 31)}
    for design, (hold, repair, inverters, spares) in counts.items():
        path = out / f"{design}.def"
        path.write_text(layout(design, hold, repair, inverters, spares))
        print(f"cell_count_case: {path} with {hold} hold buffers, {repair} repair buffers, {inverters} QN inverters, "
              f"{spares} spare clusters")


if __name__ == "__main__":
    main()
