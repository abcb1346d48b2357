[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; functional mode holds scan_en and scan_mode low"

# register access between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_regs.ack"]
reason = "request and acknowledge levels of the register access handshake, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr", "u_bridge.req_write", "u_bridge.req_wdata"]
reason = "held by the bridge from the request until the acknowledge; the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "read data held by the core from before the acknowledge until the next request; the bridge's read data register loads it only when the synchronized acknowledge meets the request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset port into its synchronizer, asserted asynchronously and released on a clk edge"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
reason = "APB reset port into its synchronizer, asserted asynchronously and released on an apb_pclk edge"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.async_copies[17]"]
reason = "core reset state into the bridge's synchronizer, which answers PSLVERR while the core is in reset"

# port bits that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "TDATA bits 31:30 are zero padding of the pixel format"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "TDATA bits 31:30 are zero padding of the pixel format"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes the transfer in the setup phase and answers in the access phase, which a compliant manager always follows with PENABLE"

# The kit's extra rules ran over 75 minutes on one core each at this die size and
# are left out, as a release run leaves them out above 10,000 cells.
[decks]
extra_rules = false

# The bench takes twelve runs at most, so runs added after the bench's twelve run as a bench of
# their own; scripts/run_bench.sh runs them with the rest. The first is the frame of the greatest
# legal height. The second is the identity case from a random start: every variable that no
# initial value sets starts random (Verilator's random reset, seed 1), so a register that the
# resets leave alone is seen at the ports, as it would be after power-up. The other runs start
# from zeros.
[[extra_bench]]
top = "ldc_tb"
files = ["tb/ldc_tb.sv"]
plusargs = ["+test=tall_frame", "+test=identity +verilator+rand+reset+2 +verilator+seed+1"]

# faults of the design review's high findings, each caught by one bench run, and a register that
# the reset leaves at its power-up value
[[fault]]
name = "output_fifo_ten"
patch = "tests/faults/output_fifo_ten.patch"
fails = "bench:run/test=identity"

[[fault]]
name = "early_tuser_stripe_open"
patch = "tests/faults/early_tuser_stripe_open.patch"
fails = "bench:run/test=malformed"

[[fault]]
name = "core_reset_hidden_from_bridge"
patch = "tests/faults/core_reset_hidden_from_bridge.patch"
fails = "bench:run/test=crossing"

[[fault]]
name = "cache_control_input_entry"
patch = "tests/faults/cache_control_input_entry.patch"
fails = "bench:run/test=counterexamples"

# The run from a random start is an extra bench run, which the bench check does not take, so the
# bench script's run of it stands as the test here.
[[fault]]
name = "write_buffer_count_without_reset"
patch = "tests/faults/write_buffer_count_without_reset.patch"
command = "bash scripts/run_bench.sh --run verilator+rand -j 1"
says = "BENCH FAIL"
