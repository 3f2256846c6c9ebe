include = "signoff/mpt_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mpt_top/synth/mpt_top.v"
def = "build/mpt_top/layout/eco.def"
gds = "build/mpt_top/final/mpt_top.gds"

[[mode]]
name = "rate_a"
sdc = ["constraints/common.sdc", "constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/common.sdc", "constraints/rate_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/common.sdc", "constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/mpt_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and reach scan_out through a gate on scan_mode"

[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the memory's typical Liberty asks 0.04 ns of slew on its address and mask pins, which no cell of the kit drives; they are held to the SDC's max transition"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_side_a.token", "u_clock_switch.u_side_b.token", "u_sequencer.permit", "u_regs.u_host.rate_sel"]
reason = "the clock switch's handover levels, each taken by a two-flop synchronizer on the falling edge of the side that reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.access_ack", "u_regs.u_core.config_ack", "u_regs.u_core.config_valid", "u_regs.u_core.core_reset_req", "u_regs.u_core.reg_reset_ack", "u_regs.u_host.access_req", "u_regs.u_host.config_req", "u_regs.u_host.core_enable", "u_regs.u_host.core_reset_ack", "u_regs.u_host.reg_reset_req"]
reason = "four-phase handshake and reset levels between the register side and the core, and EN, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.access_addr", "u_regs.u_host.access_we", "u_regs.u_host.access_wdata"]
to = ["u_regs.u_core.bus_addr", "u_regs.u_core.bus_we", "u_regs.u_core.bus_wdata"]
reason = "a core access is held on the register side from before its request rises until the acknowledge has fallen, and the core copies it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.config_guard", "u_regs.u_host.config_dwell", "u_regs.u_host.config_snr_min", "u_regs.u_host.config_phase_cos", "u_regs.u_host.config_phase_sin", "u_regs.u_host.config_scale"]
to = ["u_regs.u_core.cfg_guard", "u_regs.u_core.cfg_dwell", "u_regs.u_core.cfg_snr_min", "u_regs.u_core.cfg_phase_cos", "u_regs.u_core.cfg_phase_sin", "u_regs.u_core.cfg_scale"]
reason = "the configuration copy is held on the register side for the whole transfer, and the core loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.access_rdata"]
to = ["u_regs.u_host.reg_rdata"]
reason = "read data is held by the core while its acknowledge is high, and the register side takes it only on its synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
reason = "an outside pin; each side of the clock switch stops its clock on its own falling edge and releases its local reset only two edges after its enable is seen low, so the synchronizer's input holds its own output, which the reset scheme does not take; the switch's own test covers resets at random phases"

[[crossing]]
scheme = "reset"
from = ["u_clock_switch.u_side_a.u_reset_sync.q", "u_clock_switch.u_side_a.u_hold_sync.q"]
reason = "the switch asserts the core reset once both sides are stopped and their enables can no longer rise; the core reset synchronizer releases it on clk_core, and the crossing is seen from side A while clk_core runs on clk_b"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_side_a.beat", "u_clock_switch.u_side_b.beat"]
reason = "each side's beat toggles on every falling edge of its clock, and the other side takes it through a two-flop synchronizer on its own falling edge to learn whether that clock runs"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.u_side_a.quiet[3]", "u_clock_switch.u_side_b.quiet[3]"]
reason = "a side that has found the other clock stopped clears that side's enable, release and hold flops asynchronously; it rises only after eight of its own edges without a beat from the other clock, so the cleared flops' clock is stopped low and their gate's latch is open, and it falls only after the other clock's beat has moved again, which the release flop then takes as the first stage of a synchronizer"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.u_side_a.reset_age[4]", "u_clock_switch.u_side_b.reset_age[4]"]
reason = "after five of its own edges with rst_core_n low, a side clears the other side's enable, release and hold flops asynchronously, so that a clock held low from power-up leaves them known; a running other side has cleared them itself by then, one and two of its edges after its own reset, so the clear changes only flops whose clock is stopped; it falls when rst_core_n rises, while the cleared flops' inputs are still low, since their local reset is released two edges later"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.u_side_a.found_rise", "u_clock_switch.u_side_a.found_fall", "u_clock_switch.u_side_b.found_rise", "u_clock_switch.u_side_b.found_fall"]
reason = "a new finding restarts the other side's stop count through its asynchronous reset with a pulse in the finder's high phase; the count only decides after eight of its own edges, so a pulse at any phase of that clock restarts it without a partial update that matters"

[[crossing]]
scheme = "reset"
from = ["u_clock_switch.u_side_a.other_waived", "u_clock_switch.u_side_b.other_waived"]
reason = "a side that has run with the other clock stopped stops the core reset from waiting on the other side's reset; it joins core_rst_n as the sides' reset synchronizers do, and the core reset synchronizer releases it on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.u_side_a.enable", "u_clock_switch.u_side_b.enable"]
reason = "which side runs, read by the sequencer through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "reset"
from = ["u_clock_switch.u_side_a.enable", "u_clock_switch.u_side_b.enable", "u_clock_switch.u_side_b.u_reset_sync.q", "u_clock_switch.u_side_b.u_hold_sync.q"]
reason = "the core reset is the OR of both sides' gate enables with their local resets and hold flops, so it falls only once both clocks are stopped and neither enable can rise again; each side's local reset is released two of its edges after its own enable and hold have fallen, so the OR's inputs never change together, and the core reset synchronizer releases it on clk_core; the crossing is seen from the side that does not clock clk_core in the mode; the switch's test with every reset delayed at random and with the routed delays covers resets during handovers"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
reason = "an outside pin; it reaches the register side's reset synchronizer"
