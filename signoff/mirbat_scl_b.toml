# Mirbat-SCL revision B, the I/O ECO on revision A's final database
include = ["signoff/mirbat_scl_b.limits.toml", "signoff/mirbat_scl.limits.toml"]
design = "design.json"
patience = 4

# The build folder, for a run on another one (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/synth/mirbat_scl.v"
odb = "$build/revb/final/mirbat_scl.odb"
gds = "$build/revb/final/mirbat_scl.gds"

# The tile pins move west with their tie cells (tile_tdata[63:60]), which
# puts vid_data[0] after tile_tready on the south edge, and one of the
# buffers behind tile_tready's chain moves where it was resized.
[frozen]
start = "$build/final/mirbat_scl.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tile_t*", "vid_data[0]", "tie_low_339", "tie_low_340", "tie_low_341", "tie_low_342", "input51"]
reason = "revision B moves the tile stream's pins to the south edge's west end and drives them through repeaters along the band"

[[mode]]
name = "func"
sdc = ["eco/mirbat_scl.revb.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["eco/mirbat_scl.revb.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["axi_rdata[40]", "axi_rdata[41]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]", "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]", "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]"]
reason = "field-store words carry a pixel pair in bits 39:0 and zero above, so the upper R data bits are not used"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the fetch counts the 64 beats of every burst itself, so the last-beat flag is not needed"

[[allow]]
what = "constant_output"
names = ["axi_arid*", "axi_arlen*", "axi_arsize*", "axi_arburst*", "axi_arcache*", "axi_arprot*", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "tile_tdata[60]", "tile_tdata[61]", "tile_tdata[62]", "tile_tdata[63]"]
reason = "every read is one aligned 512-byte INCR burst of 64 eight-byte beats with ID 0, and each tile beat carries two 30-bit pixels in bits 59:0"

# A stall of one cycle per accumulator word: the live line can't wait (R3)
[[fault]]
patch = "tests/faults/vscale_word_stall.patch"
fails = "bench:run/test=capacity"

# tile_tready taken through a register, so a beat goes out twice (R9)
[[fault]]
patch = "tests/faults/tile_ready_registered.patch"
fails = "bench:run/test=workload"

# Crossings between clk and vid_clk, all inside the video FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_video_fifo.wr_gray", "u_video_fifo.rd_gray", "u_video_fifo.wr_bin[4]_reg", "u_video_fifo.rd_bin[4]_reg"]
reason = "Gray pointers of the video FIFO, one bit changes per step; synthesis merges each Gray pointer's top bit with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync_core.sync_out", "u_rst_sync_video.sync_out"]
reason = "each domain's reset, seen by the other domain as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_video_fifo.overflow_flag"]
reason = "the video side's sticky overflow flag"

[[crossing]]
scheme = "qualified"
from = ["u_video_fifo.mem"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "vid_rst_n"]
modes = ["func"]
reason = "raw resets reach only the reset synchronizers of their own domains"

[[crossing]]
scheme = "reset"
from = ["fifo_joint_q_n_reg"]
modes = ["func"]
reason = "the FIFO pointers' joint reset, registered in clk, asserts the video pointer synchronizer and is released through it"
