#!/usr/bin/env python3
"""Macro, pin and blockage Tcl for dcr_channel and pitcairn_dcr."""

import argparse
import pathlib

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42

SPAN_SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SPAN_SRAM_SIZE = (702.83, 136.97)
SEARCH_SRAM = "RM_IHPSG13_2P_256x16_c2_bm_bist"
SEARCH_SRAM_SIZE = (419.95, 136.97)


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def snap_down(value, pitch):
    return round(int(value / pitch + 1e-6) * pitch, 3)


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def pin_row(names, start, pitch):
    return [(name, round(start + index * pitch, 3)) for index, name in enumerate(names)]


# Channel partition
#
# The outline is 1,040 x 1,760 um, the frozen outline. The core keeps one
# row and ten sites inside it, so the rows end clear of the pins.
CHANNEL_DIE = (1040.0, 1760.0)
CHANNEL_CORE = (4.8, 3.78, snap_down(CHANNEL_DIE[0] - 4.8, SITE_WIDTH),
                3.78 + snap_down(CHANNEL_DIE[1] - 2 * 3.78, ROW_HEIGHT))

# North part of the partition: two facing pairs of span SRAMs on the west
# edge, one pair per echo. The lower macro of a pair is mirrored (MX), so its
# pins on the bottom edge turn up and face the pins of the upper R0 macro
# across an 80 um channel that holds the echo's read-modify-write pipeline
# (about 24,000 um2 of cells in 49,000 um2 between the halos). The pairs
# stand back to back with a 12 um gap, the upper pair flush with the core's
# north edge. Four macros and two channels take 4 x 136.97 + 2 x 80 + 12 =
# 720 um, which leaves the south 1,030 um of the core to the trackers, loop
# filters and decimator.
PAIR_CHANNEL = 80.0
PAIR_GAP = 12.0

# The stack stands 50 um off the west edge, and the corridor is kept
# clear of logic. Metal2 to Metal4 are blocked over
# the SRAMs, so nets from a channel to the logic south of the stack need a
# way round on both sides. With the east column as the only way, global
# routing took 48 of them straight across the macros.
WEST_CORRIDOR = 50.0
SRAM_HALO = 5.0

# The east column is the rest of the core, about 260 um wide. It carries the sample bus north and holds
# the result formatter and the north-edge pins.
EAST_COLUMN = 260.0
EAST_MOUTH = 40.0
STACK_APRON = 30.0
CORNER_APRON = 60.0

CHANNEL_NORTH_PORTS = [
    ("scan_en", 1), ("test_mode", 1), ("scan_in", 8), ("scan_out", 8),
    ("set_echo_en", 2), ("set_dither", 3), ("set_err_shift", 4),
    ("set_kp", 8), ("set_ki", 8), ("set_accum", 13),
    ("tmpl_valid", 1), ("tmpl_echo", 1), ("tmpl_index", 6), ("tmpl_data", 12),
    ("place_valid", 1), ("place_en", 2), ("place_pos0", 12), ("place_pos1", 12),
    ("stop_req", 1), ("stat_idle", 1), ("ch_clk", 1), ("rst_n", 1),
    ("env_valid", 1), ("env_first", 1), ("env_data", 11),
    ("res_valid", 1), ("res_last", 1), ("res_data", 32), ("res_ready", 1),
]
CHANNEL_SOUTH_PORTS = [
    ("fe_sample", 24), ("fe_frame", 1), ("fe_phase0", 10), ("fe_phase1", 10),
]
CHANNEL_NORTH_PITCH = 1.44
CHANNEL_SOUTH_PITCH = 4.8
CHANNEL_PIN_LAYER = "Metal4"


def channel_macros():
    core_x0, _, _, core_y1 = CHANNEL_CORE
    x = core_x0 + WEST_CORRIDOR
    height = SPAN_SRAM_SIZE[1]
    upper_r0 = core_y1 - height
    upper_mx = upper_r0 - PAIR_CHANNEL - height
    lower_r0 = upper_mx - PAIR_GAP - height
    lower_mx = lower_r0 - PAIR_CHANNEL - height
    return [
        ("u_span0/u_even_sram/u_macro", x, snap(lower_mx, 0.01), "MX"),
        ("u_span0/u_odd_sram/u_macro", x, snap(lower_r0, 0.01), "R0"),
        ("u_span1/u_even_sram/u_macro", x, snap(upper_mx, 0.01), "MX"),
        ("u_span1/u_odd_sram/u_macro", x, snap(upper_r0, 0.01), "R0"),
    ]


def channel_pins():
    width, height = CHANNEL_DIE
    north = [name for port, count in CHANNEL_NORTH_PORTS for name in bits(port, count)]
    south = [name for port, count in CHANNEL_SOUTH_PORTS for name in bits(port, count)]

    column_x0 = CHANNEL_CORE[2] - EAST_COLUMN
    span = (len(north) - 1) * CHANNEL_NORTH_PITCH
    north_x0 = snap(column_x0 + (EAST_COLUMN - span) / 2, TRACK_X)

    # The sample and phase pins sit mid-edge, under the trackers. The top
    # places its feN pins at the same x.
    span = (len(south) - 1) * CHANNEL_SOUTH_PITCH
    south_x0 = snap((width - span) / 2, TRACK_X)

    pins = [(name, x, height, "north") for name, x in pin_row(north, north_x0, CHANNEL_NORTH_PITCH)]
    pins += [(name, x, 0.0, "south") for name, x in pin_row(south, south_x0, CHANNEL_SOUTH_PITCH)]
    return pins


def channel_blockages():
    core_x0, core_y0, core_x1, core_y1 = CHANNEL_CORE
    width, height = SPAN_SRAM_SIZE
    hard, soft = [], []
    macros = channel_macros()
    for name, x, y, orient in macros:
        hard.append((x - SRAM_HALO, y - SRAM_HALO, x + width + SRAM_HALO, y + height + SRAM_HALO))
    # Gap between the back-to-back pairs
    lower_r0 = macros[1][2]
    upper_mx = macros[2][2]
    x = macros[0][1]
    hard.append((x - SRAM_HALO, lower_r0 + height, x + width + SRAM_HALO, upper_mx))

    # The lower pair's read and write words leave its channel at both ends
    # and turn south round the stack. The west corridor, a strip along the
    # east end of the lower pair and an apron under the stack's corners take
    # only buffers, so that those routes find free tracks.
    stack_y0 = macros[0][2]
    hard_east = x + width + SRAM_HALO
    soft.append((core_x0, stack_y0 - STACK_APRON, x - SRAM_HALO, core_y1))
    soft.append((hard_east, stack_y0 - STACK_APRON, hard_east + EAST_MOUTH, lower_r0 + height))
    soft.append((x - SRAM_HALO, stack_y0 - STACK_APRON, x + CORNER_APRON, stack_y0 - SRAM_HALO))
    soft.append((hard_east - CORNER_APRON, stack_y0 - STACK_APRON, hard_east, stack_y0 - SRAM_HALO))
    return hard, soft


# Top
#
# The die is 4,360 x 2,180 um. A band of twelve rows along the south edge
# holds the front-end port buffers, right above the feN pins and under the
# partitions' own front-end pins. Its rows lie under the first VSS and VDD
# TopMetal2 straps (y = 20.16 and 45.36 um), so every row in it is fed from
# above like the strip's. The partitions stand in a row on top of the band,
# x = 40 + 1,080 N um, so the channels between them are 40 um wide. The
# strip from the partitions' north edge to the core's north edge holds each
# channel's slice and coarse search above its partition, and the register
# file and stream arbiter in the middle, under the AXI pins.
TOP_DIE = (4360.0, 2180.0)
# Rows start on a multiple of the row height, so the core starts at 7.56 um.
TOP_CORE = (10.08, 2 * ROW_HEIGHT, snap_down(TOP_DIE[0] - 10.0, SITE_WIDTH),
            2 * ROW_HEIGHT + snap_down(TOP_DIE[1] - 10.0 - 2 * ROW_HEIGHT, ROW_HEIGHT))
SOUTH_BAND_ROWS = 12
SOUTH_BAND_Y1 = TOP_CORE[1] + SOUTH_BAND_ROWS * ROW_HEIGHT
PARTITION_CHANNEL = 40.0
PARTITION_X = [40.0 + (CHANNEL_DIE[0] + PARTITION_CHANNEL) * channel for channel in range(4)]
PARTITION_Y = 58.0
PARTITION_TOP = PARTITION_Y + CHANNEL_DIE[1]
# First whole row of the strip, clear of the partitions' edge
STRIP_Y0 = round(TOP_CORE[1] + ROW_HEIGHT * -(-(PARTITION_TOP + 4.0 - TOP_CORE[1]) // ROW_HEIGHT), 3)
SEARCH_HALO = 5.0

TOP_CLOCK_PORTS = ["core_clk", "cfg_clk", "ch_clk0", "ch_clk1", "ch_clk2", "ch_clk3", "rst_n"]
TOP_NORTH_PORTS = [
    ("s_axil_awaddr", 12), ("s_axil_awvalid", 1), ("s_axil_awready", 1),
    ("s_axil_wdata", 32), ("s_axil_wstrb", 4), ("s_axil_wvalid", 1), ("s_axil_wready", 1),
    ("s_axil_bresp", 2), ("s_axil_bvalid", 1), ("s_axil_bready", 1),
    ("s_axil_araddr", 12), ("s_axil_arvalid", 1), ("s_axil_arready", 1),
    ("s_axil_rdata", 32), ("s_axil_rresp", 2), ("s_axil_rvalid", 1), ("s_axil_rready", 1),
    ("m_axis_tdata", 32), ("m_axis_tvalid", 1), ("m_axis_tlast", 1), ("m_axis_tready", 1),
]
TOP_CLOCK_PITCH = 10.08
TOP_NORTH_PITCH = 2.4
TOP_SCAN_PITCH = 2.4

# Scan ports on the north edge, each beside the flops that its chain
# serves, and clear of the search SRAMs, which nothing below Metal5 crosses.
# A partition's chains and the top's two chains of that channel's clock sit
# above the partition's own scan pins at the east end of its north edge,
# beside the SRAM where it stands there; channel 1's group stands west of
# the AXI pins, which take the middle. The top's core_clk chains are cut by x
# across the strip, so each chain's pair sits near the middle of its sixth
# of the die. The cfg_clk chains serve the register file, east of the AXI
# pins, and scan_en and test_mode enter just west of them.
SCAN_GROUP_X = [945.0, 1870.0, 2780.0, 3860.0]
CORE_CHAIN_X = [500.0, 1080.0, 1780.0, 2536.0, 3300.0, 3800.0]
CFG_CHAIN_X = 2435.0
SCAN_CONTROL_X = 1928.0
TOP_CORE_CHAINS = 6
TOP_CFG_CHAINS = 2
TOP_CHANNEL_CHAINS = 2
PARTITION_CHAINS = 8


def top_macros():
    _, _, _, core_y1 = TOP_CORE
    macros = [(f"u_ch{channel}", PARTITION_X[channel], PARTITION_Y, "R0") for channel in range(4)]
    # Search SRAMs R0 with their pins facing south into the strip, flush with
    # the core's north edge. The outer pairs keep to the die's ends so that the
    # middle stays free for the register file and stream arbiter.
    width, height = SEARCH_SRAM_SIZE
    y = snap(core_y1 - height, 0.01)
    for channel in range(4):
        if channel < 2:
            x = PARTITION_X[channel]
        else:
            x = PARTITION_X[channel] + CHANNEL_DIE[0] - width
        macros.append((f"u_search{channel}/u_sram/u_macro", snap(x, 0.01), y, "R0"))
    return macros


def scan_ports():
    # Port numbers of the top's own chains follow SCAN_CHAIN_CLOCKS in the
    # flow settings: core_clk, then cfg_clk, then two per channel clock.
    first_top = 4 * PARTITION_CHAINS
    groups = []
    for channel in range(4):
        names = [f"scan_in[{channel * PARTITION_CHAINS + index}]" for index in range(PARTITION_CHAINS)]
        names += [f"scan_out[{channel * PARTITION_CHAINS + index}]" for index in range(PARTITION_CHAINS)]
        first = first_top + TOP_CORE_CHAINS + TOP_CFG_CHAINS + TOP_CHANNEL_CHAINS * channel
        for chain in range(first, first + TOP_CHANNEL_CHAINS):
            names += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
        groups.append((SCAN_GROUP_X[channel], names))
    for chain, x in enumerate(CORE_CHAIN_X):
        groups.append((x, [f"scan_in[{first_top + chain}]", f"scan_out[{first_top + chain}]"]))
    cfg = []
    for chain in range(first_top + TOP_CORE_CHAINS, first_top + TOP_CORE_CHAINS + TOP_CFG_CHAINS):
        cfg += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    groups.append((CFG_CHAIN_X, cfg))
    groups.append((SCAN_CONTROL_X, ["scan_en", "test_mode"]))

    pins = []
    for centre, names in groups:
        x0 = snap(centre - (len(names) - 1) * TOP_SCAN_PITCH / 2, TRACK_X)
        pins += [(name, x, TOP_DIE[1], "north") for name, x in pin_row(names, x0, TOP_SCAN_PITCH)]
    return pins


def top_pins():
    width, height = TOP_DIE
    pins = []

    # Clocks and reset mid-west
    y0 = snap(height / 2 - (len(TOP_CLOCK_PORTS) - 1) * TOP_CLOCK_PITCH / 2, TRACK_Y)
    pins += [(name, 0.0, y, "west") for name, y in pin_row(TOP_CLOCK_PORTS, y0, TOP_CLOCK_PITCH)]

    # AXI4-Lite and AXI4-Stream mid-north
    north = [name for port, count in TOP_NORTH_PORTS for name in bits(port, count)]
    x0 = snap(width / 2 - (len(north) - 1) * TOP_NORTH_PITCH / 2, TRACK_X)
    pins += [(name, x, height, "north") for name, x in pin_row(north, x0, TOP_NORTH_PITCH)]
    pins += scan_ports()

    # Front-end pins straight below the partitions' own, in channel order
    for channel in range(4):
        for name, x, _, side in channel_pins():
            if side == "south":
                pins.append((f"fe{channel}_{name[3:]}", round(PARTITION_X[channel] + x, 3), 0.0, "south"))
    return pins


def top_blockages():
    core_x0, core_y0, core_x1, core_y1 = TOP_CORE
    hard, soft = [], []
    width, height = SEARCH_SRAM_SIZE
    for name, x, y, _ in top_macros():
        if name.startswith("u_search"):
            hard.append((x - SEARCH_HALO, y - SEARCH_HALO, x + width + SEARCH_HALO, min(y + height + SEARCH_HALO, core_y1)))

    # No cell in the part rows between the south band and the partitions, nor
    # between the partitions and the strip: the core grid's TopMetal1 straps
    # stop at the partitions, so those rows have no feed of their own. The
    # east margin, 30 um between partition 3 and the core edge, has no
    # TopMetal1 strap at all.
    for x in PARTITION_X:
        hard.append((x, SOUTH_BAND_Y1, x + CHANNEL_DIE[0], PARTITION_Y))
        hard.append((x, PARTITION_TOP, x + CHANNEL_DIE[0], STRIP_Y0))
    hard.append((PARTITION_X[-1] + CHANNEL_DIE[0], SOUTH_BAND_Y1, core_x1, STRIP_Y0))

    # Only buffers in the west channel, which carries the clock and reset
    # trunks from the mid-west pins to the strip. Nothing is placed in the
    # channels between partitions: no net needs them, and the tree builder
    # put trunk repeaters there at its Steiner points, half a millimetre off
    # the route round partition 0.
    soft.append((core_x0, SOUTH_BAND_Y1, PARTITION_X[0], STRIP_Y0))
    for channel in range(3):
        hard.append((PARTITION_X[channel] + CHANNEL_DIE[0], SOUTH_BAND_Y1, PARTITION_X[channel + 1], STRIP_Y0))
    return hard, soft


def write_if_changed(path, text):
    # An unchanged file keeps its date, so the flow doesn't redo the floorplan
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_macros(path, macros):
    lines = []
    for name, x, y, orient in macros:
        lines.append(f"place_macro -macro_name {name} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
    lines.append("")
    lines.append("foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("  if { [[$inst getMaster] isBlock] } {")
    lines.append("    $inst setPlacementStatus FIRM")
    lines.append("  }")
    lines.append("}")
    write_if_changed(path, "# Generated by flow/floorplan.py\n" + "\n".join(lines) + "\n")


def write_pins(path, pins, layers):
    lines = []
    for name, x, y, side in pins:
        layer = layers[side]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    write_if_changed(path, "# Generated by flow/floorplan.py\n" + "\n".join(lines) + "\n")


def write_blockages(path, hard, soft, core):
    x_min, y_min, x_max, y_max = core
    boxes = [[max(box[0], x_min), max(box[1], y_min), min(box[2], x_max), min(box[3], y_max)] for box in hard + soft]
    lines = [
        "proc blockage {x0 y0 x1 y1} {",
        "  set block [ord::get_db_block]",
        "  set dbu [$block getDbUnitsPerMicron]",
        "  odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]",
        "}",
        "",
        "# Keep-outs",
    ]
    for box in boxes[:len(hard)]:
        lines.append("blockage " + " ".join(f"{value:.3f}" for value in box))
    if soft:
        lines.append("")
        lines.append("# Buffers only")
    for box in boxes[len(hard):]:
        lines.append("[blockage " + " ".join(f"{value:.3f}" for value in box) + "] setSoft")
    write_if_changed(path, "# Generated by flow/floorplan.py\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["dcr_channel", "pitcairn_dcr"])
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)

    if args.level == "dcr_channel":
        macros, pins, (hard, soft) = channel_macros(), channel_pins(), channel_blockages()
        core = CHANNEL_CORE
        layers = {"north": CHANNEL_PIN_LAYER, "south": CHANNEL_PIN_LAYER}
    else:
        macros, pins, (hard, soft) = top_macros(), top_pins(), top_blockages()
        core = TOP_CORE
        layers = {"north": "Metal4", "south": "Metal4", "west": "Metal3"}

    write_macros(args.output / "macros.tcl", macros)
    write_pins(args.output / "pins.tcl", pins, layers)
    write_blockages(args.output / "blockages.tcl", hard, soft, core)


if __name__ == "__main__":
    main()
