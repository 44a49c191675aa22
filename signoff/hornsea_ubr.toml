include = "signoff/hornsea_ubr.limits.toml"
design = "design.json"
patience = 4

[vars]
synth = "build/synth/hornsea_ubr.v"
layout = "build/pnr"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Power is taken at the clock that func signs off, the 122.88 MHz grade, on the workload run at
# that period.
[power]
workload = "test=workload +period_ns=8.138"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["sym_data[0]", "sym_data[1]", "sym_data[2]", "sym_data[3]", "sym_data[4]", "sym_data[5]", "sym_data[6]", "sym_data[7]"]
stage = "layout"
reason = "scan chains are stitched after global placement; their outputs share sym_data[7:0] in test mode"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# The pad ring's cells and bond pads join the kit's cell views.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_port.u_fifo.wr_gray", "u_sample_port.u_fifo.rd_gray", "u_desc_port.u_fifo.wr_gray", "u_desc_port.u_fifo.rd_gray", "u_symbol_port.u_fifo.wr_gray", "u_symbol_port.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, two-stage synchronizers on the far side"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.req", "u_regs.spi_ack", "u_regs.datapath_ready"]
reason = "request and acknowledge of the SPI handshake, and the core's readiness behind desc_ready, each a level through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_sample_port.u_fifo.storage", "u_desc_port.u_fifo.storage", "u_symbol_port.u_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_spi.req_addr", "u_spi.req_wdata", "u_spi.req_write", "u_spi.req_prefetch", "u_regs.spi_rdata"]
reason = "SPI command and read data, held stable from before the request or acknowledge that the other side synchronizes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.*", "u_sample_reset_sync.*", "u_mac_reset_sync.*", "u_dp_reset_sync.*"]
modes = ["func", "bist"]
reason = "the chip reset pin, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI logic has no free-running clock. Its framing registers are reset by rst_n or spi_cs_n high, and after rst_n they also wait for spi_cs_n to have been high, so they are released at the fall of spi_cs_n, while SCK is low, and no edge comes near the release. No request issues while they are held, so the registers on rst_n alone keep their reset values, except the input shift register, which a transfer fills before it is read"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_armed.*"]
modes = ["func", "bist"]
reason = "rst_n clears this flag only while spi_cs_n is low, because spi_cs_n high sets it and the set wins. Its data and scan inputs take its own output, so an SCK edge near the release leaves it at 0"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset comes straight from rst_n through the bypass mux of its synchronizer, and rst_n is held static while a scan pattern runs"

[[timing.macro_pin]]
name = ["u_pad_sym_*.u_cell/pad", "u_pad_desc_ready.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_bist_*.u_cell/pad"]
reason = "the board loads each output with up to 10 pF, above the output pad's Liberty limit but inside its delay tables"

# The overload run accepts a burst cut by a frame on any channel, so it carries the cuts on channels 0 and 1.
[[extra_bench]]
top = "hornsea_ubr_tb"
files = ["tb/hornsea_ubr_tb.sv"]
plusargs = ["+test=overload +cases=tests/cases/more"]
timescale = "1ns/1ps"

# All four channels framed in the same round of the bus, 96 + 16-symbol bursts back to back.
[[extra_bench]]
top = "hornsea_ubr_tb"
files = ["tb/hornsea_ubr_tb.sv"]
plusargs = ["+test=workload +cases=tests/cases/more"]
timescale = "1ns/1ps"

# One core cycle in test mode during the last March element makes every read register take its bypass.
[[extra_bench]]
top = "hornsea_ubr_test_mode_tb"
files = ["tb/hornsea_ubr_test_mode_tb.sv"]
timescale = "1ns/1ps"

# Faults at the pins: SPI reset release, bursts in flight at a BIST start, a burst at a BIST start whose read
# count matches its length modulo 512, enables during BIST, a burst cut by a full symbol FIFO, close frames on
# one channel, four channels framed together at 8.696 ns, a BIST start stepped across a burst's last read, and a
# soft reset stepped across the end of a burst whose successor is already framed.
[[extra_bench]]
top = "hornsea_ubr_faults_tb"
files = ["tb/hornsea_ubr_faults_tb.sv"]
plusargs = ["+test=spi_reset", "+test=bist_inflight", "+test=bist_wrap", "+test=bist_enable", "+test=fifo_cut",
            "+test=close_frames", "+test=aligned", "+test=bist_last_read", "+test=soft_reset_ahead"]
timescale = "1ns/1ps"

# The extra rules run on one core and take hours on a die of this size; a release leaves them out
# over 10,000 cells.
[decks]
extra_rules = false
own = ["signoff/topmetal2_space.drc"]
