import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "tool"))
sys.path.insert(0, str(HERE.parent / "clocktree"))

import reordercase  # noqa: E402
import scanview  # noqa: E402
from scanview import Clock, ViewBuilder  # noqa: E402

UM = 1000
BUFFER = scanview.SCAN_OUT_BUFFER
FLOP = scanview.cell_name("SDFHx1")


def ports(builder, x_um):
    for offset, port in enumerate(("test_clk", "test_mode", "scan_en", "core_clk", "bus_clk", "rst_n")):
        builder.add_port(port, "input", [int((x_um + 2 * offset) * UM), 0])
    builder.test_setup = {"rst_n": 1}
    builder.test_clock = Clock("test_clk", "test_clk", False, True, "test_clk")


# stitch cases

def case_far():
    """Two chains of flops in the left fifth of a long block, with every scan port on its right edge.
    scan_out[0] is tied low, so the tool adds its buffer, and scan_out[1] has a buffer of the flow with
    a tied input. Both scan-in ports are bare and get the tool's buffers."""
    builder = ViewBuilder("sobuf_far", chains=2, width_um=200.0, height_um=40.0, seed=53)
    ports(builder, 100.0)
    builder.add_scan_in("scan_in[0]", [builder.die[2], 12 * UM], "direct")
    builder.add_scan_in("scan_in[1]", [builder.die[2], 28 * UM], "direct")
    builder.add_scan_out("scan_out[0]", [builder.die[2], 8 * UM], "tie")
    builder.add_scan_out("scan_out[1]", [builder.die[2], 32 * UM], "buffer")
    core = builder.mux("u_core_mux", builder.functional_clock("core_clk"), builder.test_clock,
                       x=25 * UM, y=20 * UM)
    for index, x in enumerate((6, 14, 22, 30, 38)):
        builder.flop(f"low_reg[{index}]", "SDFHx1", core, location=list(builder.snap(x * UM, 9 * UM)))
        builder.flop(f"high_reg[{index}]", "SDFHx1", core, location=list(builder.snap(x * UM, 31 * UM)))
    builder.default_constraints()
    return builder


def case_edge():
    """One chain of flops stacked at the right end of the core's rows, with its tied scan-out port on the
    far left edge, so that no buffer fits to the right of the last flop."""
    builder = ViewBuilder("sobuf_edge", chains=1, width_um=200.0, height_um=40.0, seed=59)
    ports(builder, 100.0)
    builder.add_scan_in("scan_in[0]", [builder.die[0], 20 * UM], "direct")
    builder.add_scan_out("scan_out[0]", [builder.die[0], 30 * UM], "tie")
    core = builder.mux("u_core_mux", builder.functional_clock("core_clk"), builder.test_clock,
                       x=100 * UM, y=20 * UM)
    width = int(round(scanview.lef_size(FLOP)[0] * UM))
    x0, y0, x1, _y1 = builder.core
    x = x0 + (x1 - x0 - width) // builder.site_width * builder.site_width
    for index, row in enumerate((20, 40, 60, 80, 100)):
        builder.flop(f"edge_reg[{index}]", "SDFHx1", core, location=[x, y0 + row * builder.row_height])
    builder.default_constraints()
    return builder


STITCH_CASES = {"far": case_far, "edge": case_edge}


# reorder case

def beside_origin(view, element, master):
    """Where the stitch puts a cell beside an element: to its right in its row, or to its left where the
    core ends."""
    x, y = element["location"]
    width = view["masters"][element["master"]]["width"]
    cell_width = view["masters"][master]["width"]
    if x + width + cell_width <= view["core"][2]:
        return [x + width, y]
    return [x - cell_width, y]


def case_reorder():
    """Three one-segment chains on rows of a long block, scan-in ports on the left edge and scan-out ports
    on the right. Flops lie 20 um apart along each row.

    chain 0 is stitched a0 a4 a3 a2 a1 and ends at ndft_sobuf_0 beside a1; the shortest order ends at a4.
    chain 1 is stitched b0 b2 b1 b3 b4 and ends at ndft_sobuf_1 beside b4; the shortest order keeps b4 last.
    chain 2 is stitched as chain 0 and ends at output_3, a buffer of the flow next to its port."""
    case = reordercase.Case("sobuf_reorder", chains=3, width_um=200.0, height_um=40.0)
    builder = case.builder
    core = case.branch("u_core_mux", "core_clk")
    case.leaf("clkbuf_core", core, 0.100)
    stitched = {0: ("a", (0, 4, 3, 2, 1)), 1: ("b", (0, 2, 1, 3, 4)), 2: ("c", (0, 4, 3, 2, 1))}
    for index, row in ((0, 20), (1, 60), (2, 100)):
        y = case.row_centre(row)
        chain = case.start_chain(f"scan_in[{index}]", [builder.die[0], y], f"scan_out[{index}]",
                                 [builder.die[2], y])
        case.segment(chain, "test_clk_u_core_mux_R")
        prefix, order = stitched[index]
        for position in order:
            case.flop(chain, f"{prefix}{position}", "SDFHx1", "clkbuf_core", 10.0 + 20.0 * position, row)
        if index < 2:
            tool_buffer(case, chain, index)
        case.end_chain(chain)
    builder.default_constraints(set_hold_margin=reordercase.MARGIN)
    return case.build()


def tool_buffer(case, chain, index):
    """Puts the stitch's own buffer in place of the flow's on the chain's scan-out port, beside the chain's
    current last flop."""
    builder = case.builder
    old = chain["buffer"]
    name = f"ndft_sobuf_{index}"
    builder.instances[name] = builder.instances.pop(old)
    builder.cell_names[builder.cell_names.index(old)] = name
    del builder.records[old]
    last = chain["segments"][-1]["flops"][-1]
    x, y = builder.records[last]["location"]
    width = int(round(scanview.lef_size(case.masters[last])[0] * UM))
    builder.records[name] = {"location": [x + width, y]}
    chain["buffer"] = name
