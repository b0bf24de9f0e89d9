include = ["signoff/evr.limits.toml"]
design = "design.json"

# A trial layout in another folder is judged with -D layout=FOLDER.
[vars]
layout = "build/evr"

[files]
synth = "$layout/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"     # u_remap

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"     # u_rate

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"     # u_bank0 to u_bank3

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"     # u_queue0 to u_queue7

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after placement, and functional mode holds the test pins low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["st_data[31]"]
reason = "status tags run from 1 to 5, so bit 31 of every status word is 0 (interface note, Status stream)"

# COVERAGE
[[coverage.exclude]]
module = "evr_balancer"
text = ["outstanding_kept = ack_clear[core] ?"]
reason = "a barrier and an ACK_STATE write are both C0 slots, so they never meet in one cycle"

[[coverage.exclude]]
module = "evr_bist_seq"
text = ["if (start) begin"]
reason = "the sequencer's clock is gated off in IDLE unless start is high, so IDLE is never clocked without start"

[[coverage.exclude]]
module = "evr_sram_1p"
text = ["compare_q && a_captured !="]
reason = "a fault-free macro model never reads back a wrong word, and the bench may not reach inside the design to plant a fault; the netlist BIST check plants one"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cam_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled on assertion and release by the two-flop reset synchronizer of its own domain; core_rst_n also by the camera domain's two-flop synchronizer, which stops the camera link ahead of a core reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cam_rst_n"]
modes = ["shift", "bist"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every register's reset from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.soft_reset", "u_link_stop.stopped_n_q"]
reason = "one-bit levels into two-flop synchronizers (evr_sync): the memory test's reset request into the camera domain, and the camera link's stop acknowledge back into the core domain; each holds until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray_q", "u_ingress.read_gray_q", "u_status.write_gray_q", "u_status.read_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changing per cycle, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.*state", "u_status.*state"]
reason = "reset handshake state of each FIFO side, coded so that every step changes one bit, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.storage_q*", "u_status.storage_q*"]
reason = "FIFO words are read only after the write pointer that covers them has passed the synchronizer"

# POWER
[power]
mode = "func"
workload = "test=workload"
# The quarter points of the long die edges and the die centre, on the centre lines of the TopMetal1 tap columns,
# with the VDD strap centred 16 um west of each tap and the VSS strap 16 um east of it. The floorplan step prints them
# (power_sources.toml) from the grid that it built.
sources.VDD = [["TopMetal1", 585.68, 1609.06], ["TopMetal1", 585.68, 5.00], ["TopMetal1", 1187.36, 807.03], ["TopMetal1", 1789.04, 1609.06], ["TopMetal1", 1789.04, 5.00]]
sources.VSS = [["TopMetal1", 617.68, 1609.06], ["TopMetal1", 617.68, 5.00], ["TopMetal1", 1219.36, 807.03], ["TopMetal1", 1821.04, 1609.06], ["TopMetal1", 1821.04, 5.00]]

# HAND-OFF VIEWS
# The committed abstract and timing models are compared with those that make views writes. make signoff
# passes the ECO folder as layout, and the views lie beside it.
[[rebuilt]]
committed = "views/evr.lef"
built = "$layout/../views/evr.lef"

[[rebuilt]]
committed = "views/evr_*.lib"
built = "$layout/../views/evr_*.lib"

# The stuck-at patterns that make atpg writes from the final netlist (compressed without a time stamp).
[[rebuilt]]
committed = "views/evr.stil.gz"
built = "$layout/../views/evr.stil.gz"
