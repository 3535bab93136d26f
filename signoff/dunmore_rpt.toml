include = ["signoff/dunmore_rpt.limits.toml", "signoff/dunmore_rpt.sources.toml"]
design = "design.json"

# The flow's build folder; another one is given with -D build=FOLDER.
# The final layout is the second round of the timing ECO (flow/flow.mk); its input is the
# variant eco, whose input is the variant base.
[vars]
build = "build/flow"
variant = "eco2"

[files]
synth = "$build/synth/dunmore_rpt.v"
def = "$build/results/ihp-sg13g2/dunmore_rpt/$variant/6_final.def"
gds = "$build/results/ihp-sg13g2/dunmore_rpt/$variant/6_final.gds"

# MODES
# Each mode reads its constraints for this grade, whose link period constraints/grades.tcl sets.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LINK_GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { LINK_GRADE = "120" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { LINK_GRADE = "120" }

# CLOCKS
# In shift the link clocks run on and reach only the clock controllers' own flops.
[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# PORTS
# Drivers and loads are the specification's for every port. The test modes time the ports against
# scan_clk as the tester drives them.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["up_*", "dn_*", "m_axis_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register port has zero wait states and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize"]
reason = "only word transfers are defined, and haddr[1:0] and hsize are not decoded"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike and IDLE and BUSY do nothing, so htrans[1] alone decides"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
         "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a field above bit 15"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement; the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
# Resets
[[crossing]]
scheme = "static"
from = ["rx_rst_n", "tx_rst_n"]
to = ["u_rx_occ.pulses_left", "u_rx_occ.pulse_enable", "u_tx_occ.pulses_left", "u_tx_occ.pulse_enable"]
modes = ["func"]
reason = "scan_en is low in functional operation, so the pulse counters and pulse enables of the clock controllers stay at their reset value of 0 and the release of the reset changes none of them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "link resets from outside pins, each released through a reset synchronizer on the clock of the logic that it clears"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n", "hresetn", "u_regs.link_hresetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds every reset port inactive, so the epoch reset stays off whatever the scan flop link_hresetn holds, and the handshake resets follow the hresetn port"

[[crossing]]
scheme = "reset"
from = ["u_regs.link_hresetn"]
to = ["u_epoch_rst_sync.first_stage", "u_epoch_rst_sync.second_stage"]
modes = ["func"]
reason = "the sync epoch clears only while hresetn and both link resets are asserted, so the replay unit is in reset whenever it clears, and the clear is released through a reset synchronizer on tx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.link_hresetn"]
to = ["u_rx_cfg.u_hresetn_sync.first_stage", "u_tx_cfg.u_hresetn_sync.first_stage"]
modes = ["func"]
reason = "the register port's copy of hresetn clears the copy handshakes of each link domain through a synchronizer on that domain's clock, on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_rst_sync.second_stage", "u_tx_rst_sync.second_stage"]
to = ["u_reorder.u_rx_rst_tx_sync.first_stage", "u_reorder.u_tx_rst_rx_sync.first_stage"]
modes = ["func"]
reason = "each link reset clears the far side's ready flag and pointer copies through a synchronizer on the far side's clock, on both edges"

# Handshakes and Gray counts
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rx_cfg_req", "u_regs.tx_cfg_req", "u_rx_cfg.cfg_ack", "u_tx_cfg.cfg_ack",
        "u_regs.rx_snap_req", "u_regs.tx_snap_req", "u_rx_cfg.snap_ack", "u_tx_cfg.snap_ack"]
reason = "request and acknowledge levels of the four-phase configuration and counter copies"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_cfg.cfg_need", "u_tx_cfg.cfg_need"]
reason = "level flag that asks the register port for a fresh configuration copy after a link reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reorder.commit_gray", "u_reorder.release_gray"]
reason = "Gray slot counts of the reorder buffer, which step by at most one a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_reorder.rx_ready", "u_reorder.tx_ready"]
reason = "level ready flags of the reorder buffer's reset handshake"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_regs.rx_cfg_hold"]
to = ["u_rx_cfg.cfg_shadow"]
gated_by = ["u_rx_cfg.u_cfg_req_sync.q"]
reason = "the holding register loads when a copy starts and holds until the acknowledge is back, and the shadow's clock gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tx_cfg_hold"]
to = ["u_tx_cfg.cfg_shadow"]
gated_by = ["u_tx_cfg.u_cfg_req_sync.q"]
reason = "the holding register loads when a copy starts and holds until the acknowledge is back, and the shadow's clock gate opens on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_rx_cfg.snapshot"]
to = ["u_regs.rx_copy"]
gated_by = ["u_regs.u_rx_snap_sync.q"]
reason = "the snapshot loads on the synchronized request and holds until the next one, which waits for the acknowledge to fall, and the copy's clock gate opens on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tx_cfg.snapshot"]
to = ["u_regs.tx_copy"]
gated_by = ["u_regs.u_tx_snap_sync.q"]
reason = "the snapshot loads on the synchronized request and holds until the next one, which waits for the acknowledge to fall, and the copy's clock gate opens on the synchronized acknowledge"
