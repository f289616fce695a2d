#!/usr/bin/env python3
"""ECO check cases"""

import pathlib

HERE = pathlib.Path(__file__).parent
DESIGN = "eco_case"
ROW_HEIGHT = 270
SITE = 54
LOGIC = ["BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "AO21x1_ASAP7_75t_R",
         "DFFHQNx1_ASAP7_75t_L"]
LARGER = {"BUFx2_ASAP7_75t_R": "BUFx3_ASAP7_75t_R", "INVx1_ASAP7_75t_R": "INVx2_ASAP7_75t_R",
          "NAND2x1_ASAP7_75t_R": "NAND2x2_ASAP7_75t_R", "AO21x1_ASAP7_75t_R": "AO21x2_ASAP7_75t_R"}


def a0_layout():
    """Cells, macros and supply wires of the A0 case, which B1 cases change."""
    components = {}

    # place two SRAMs above the rows
    components["u_sram\\[0\\].u_macro"] = ["fakeram_256x64", "FIXED", 5000, 12000, "N"]
    components["u_sram\\[1\\].u_macro"] = ["fakeram_256x64", "FIXED", 30000, 12000, "FN"]

    # place 100 logic cells in 10 rows, each row with a tap
    for row in range(10):
        y = 540 + row * ROW_HEIGHT
        orientation = "N" if row % 2 == 0 else "FS"
        components["TAP_%d" % row] = ["TAPCELL_ASAP7_75t_L", "FIXED", 540, y, orientation]
        for column in range(10):
            number = row * 10 + column
            components["u_logic_%d" % number] = [LOGIC[number % len(LOGIC)], "PLACED", 1080 + column * 1620, y,
                                                 orientation]

    # fill the two rows above the logic
    for row in (10, 11):
        y = 540 + row * ROW_HEIGHT
        orientation = "N" if row % 2 == 0 else "FS"
        for column in range(4):
            master = "DECAPx2_ASAP7_75t_R" if column % 2 else "FILLER_ASAP7_75t_R"
            components["FILLER_%d_%d" % (row, column * 30)] = [master, "PLACED", 540 + column * 1620, y, orientation]

    # draw rails on M1 and two stripes on M3 for each supply
    wires = {"VDD": [], "VSS": []}
    for row in range(13):
        net = "VSS" if row % 2 == 0 else "VDD"
        y = 540 + row * ROW_HEIGHT
        wires[net].append("M1 18 + SHAPE FOLLOWPIN ( 540 %d ) ( 59460 %d )" % (y, y))
    for index, x in enumerate((20000, 24000, 44000, 48000)):
        net = "VDD" if index % 2 == 0 else "VSS"
        wires[net].append("M3 936 + SHAPE STRIPE ( %d 540 ) ( %d 59460 )" % (x, x))
    return components, wires


def write_def(name, components, wires, note):
    lines = ["# Written by make_cases.py: %s" % note,
             "VERSION 5.8 ;",
             'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;',
             "DESIGN %s ;" % DESIGN,
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 60000 60000 ) ;"]
    for row in range(12):
        lines.append("ROW ROW_%d asap7sc7p5t 540 %d %s DO 1100 BY 1 STEP %d 0 ;" % (
            row, 540 + row * ROW_HEIGHT, "N" if row % 2 == 0 else "FS", SITE))
    lines.append("COMPONENTS %d ;" % len(components))
    for instance, (master, status, x, y, orientation) in components.items():
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (instance, master, status, x, y, orientation))
    lines.append("END COMPONENTS")
    lines.append("SPECIALNETS %d ;" % len(wires))
    for net, segments in wires.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append("    - %s ( * %s ) + USE %s" % (net, net, use))
        lines.append("      + ROUTED %s" % segments[0])
        lines.extend("      NEW %s" % segment for segment in segments[1:])
        lines.append("      ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    (HERE / name).write_text("\n".join(lines) + "\n")
    print("make_cases: wrote %s with %d components" % (name, len(components)))


def main():
    components, wires = a0_layout()
    write_def("a0.def", components, wires, "the A0 layout of the ECO check cases")

    # a legal ECO: one hold buffer, one cell resized and moved 2.16 um, fill placed anew
    good = {name: list(cell) for name, cell in components.items()}
    good["hold1"] = ["BUFx2_ASAP7_75t_R", "PLACED", 16200, 540 + 10 * ROW_HEIGHT, "N"]
    good["u_logic_1"][0] = LARGER[good["u_logic_1"][0]]
    good["u_logic_1"][2] += 40 * SITE
    del good["FILLER_10_30"]
    good["FILLER_11_0"][0] = "DECAPx2_ASAP7_75t_R"
    write_def("good_b1.def", good, wires, "a B1 layout that passes every item")

    # an ECO that breaks four items: 4 of 100 cells resized, a cell moved 6.048 um,
    # an SRAM turned by 180 degrees and a VDD stripe moved by 0.5 um
    bad = {name: list(cell) for name, cell in components.items()}
    for number in (0, 1, 2, 3):
        cell = bad["u_logic_%d" % number]
        cell[0] = LARGER[cell[0]]
    bad["u_logic_12"][2] += 112 * SITE
    bad["u_sram\\[0\\].u_macro"][4] = "S"
    bad_wires = {net: list(segments) for net, segments in wires.items()}
    bad_wires["VDD"][-1] = bad_wires["VDD"][-1].replace("44000", "44500")
    write_def("bad_b1.def", bad, bad_wires, "a B1 layout that fails on exactly four items")


if __name__ == "__main__":
    main()
