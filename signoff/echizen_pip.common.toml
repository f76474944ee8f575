# Sign-off settings of every speed grade

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# drivers and loads of every port, clock ports first since the first match binds
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# configuration ready and the status stream, whose agent sits beside the configuration source
[[timing.port]]
name = "s_axis_cfg_tready"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "m_axis_stat_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# the tester drives and strobes every pin at 30% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# fixed fields and ignored inputs of the AXI read port
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_arburst"]
reason = "every burst is INCR of 32-byte beats, so ARSIZE is always 5 and ARBURST always 1"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]"]
reason = "beats are counted per ARID, so RLAST is not needed; RRESP[1] alone marks SLVERR and DECERR for the error counts, and RRESP[0] only tells EXOKAY from OKAY, or DECERR from SLVERR, which the counts do not distinguish"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_pix_n"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_pix_reset.stage2"]
reason = "the synchronized core and display resets are the reset-status flags that the fab domain synchronizes for the frame restart"

[[crossing]]
scheme = "synchroniser"
from = ["dec0_push_req", "dec0_rel_ack", "dec1_push_req", "dec1_rel_ack"]
reason = "four-phase decoder handshakes, asynchronous to every clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_main.wr_gray", "u_fifo_main.rd_gray", "u_fifo_inset.wr_gray", "u_fifo_inset.rd_gray", "u_fifo_gfx.wr_gray", "u_fifo_gfx.rd_gray", "u_out_fifo.wr_gray", "u_out_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_copy_toggle", "u_cfg.pix_copy_toggle", "u_cfg.core_loaded", "u_cfg.pix_loaded", "u_cfg.hold", "u_fifo_main.mark_toggle", "u_fifo_inset.mark_toggle", "u_fifo_gfx.mark_toggle", "u_issue.core_held", "u_issue.core_stat_toggle", "u_pix_out.pix_held", "u_pix_out.pix_restart_req", "u_timing.line_req_toggle", "u_timing.vsync_toggle"]
reason = "single-bit toggles and levels of the settings copy, frame restart, frame marks, line requests, vsync and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["dec0_push_base", "dec0_push_ts", "dec1_push_base", "dec1_push_ts"]
reason = "push bundles, held by the decoder from request to acknowledge and sampled after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_bundle", "u_cfg.pix_bundle"]
reason = "settings copies, each held until its domain acknowledges and loaded on its synchronized copy toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_main.mark_ptr", "u_fifo_inset.mark_ptr", "u_fifo_gfx.mark_ptr"]
reason = "first FIFO entry of a frame, held from one frame mark to the next and taken after the synchronized mark toggle"

[[crossing]]
scheme = "qualified"
from = ["u_timing.line_req_first"]
reason = "first-line flag, set with the line request toggle and read after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_issue.core_frame_pixels", "u_issue.core_frame_active", "u_pix_out.pix_frame_underflow"]
reason = "frame figures, held from one vsync to the next and taken by the status unit after the synchronized toggle that follows them"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tester's mode pin, kept in the port list for the SoC test controller; every reset is synchronous and its synchronizer flops are scan flops, so no logic needs a bypass in test mode"
