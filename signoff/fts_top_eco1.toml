# The released top: the top's routed database after the clock and setup swaps of eco/eco.mk.
# Modes, macros, power sources and the project's faults are those of signoff/fts_top.toml; the
# faults' checks take the swaps' build folder.
include = "signoff/fts_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/fts_top/synth.v"
odb = "build/fts_top_eco1/final.odb"
gds = "build/fts_top_eco1/final.gds"

# The clock swaps (eco/clock_eco.tcl) change the threshold-voltage flavour of a few clock
# buffers of the routed top, and the setup swaps (eco/setup_eco.tcl) that of a few data cells
# on the worst setup paths; each cell keeps its size, footprint, pins and place, so that no
# cell moves and no wire changes.
[frozen]
start = "build/fts_top/final.odb"
keep = ["logic", "placement", "pins", "pin_order", "outline"]
reason = "the swaps run on the routed top: clock buffers, and data cells on the worst setup paths, change threshold-voltage flavour, and nothing else may change"

# targets that sign-off measures; the others are in scripts/sim/targets.tcl
[[goal]]
figure = "port_skew_ns"
max = 0.040

# clock slew no worse than release 1.0's 57.565 ps at TT
[[goal]]
figure = "clock_slew_ps"
max = 57.565

# setup at SS and hold at FF at least the goals of release 1.2
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# seven commands per cycle with one link masked and every other link ready
[[goal]]
figure = "bench_commands_per_cycle_masked"
min = 7.0

[[mode]]
name = "func"
sdc = ["constraints/fts_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fts_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fts_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fts_top/mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_fault_pkg.sv", "model/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_fault_pkg.sv", "model/fakeregfile_32x46.sv"]

[[macro]]
name = "fts_slice"
lef = "build/fts_slice/fts_slice.lef"
gds = "build/fts_slice/final.gds"
lib = { slow = "build/fts_slice/fts_slice_SS.lib", typical = "build/fts_slice/fts_slice_TT.lib", fast = "build/fts_slice/fts_slice_FF.lib" }
report = "build/signoff/fts_slice/report.json"

[[inserted]]
hold = { scan_en = 0, "g_scan*.u_lockup.u_latch/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after placement. Stitching moves each lockup latch's input from scan_in to the end of the top's own segment, and the latch feeds only the first slice's scan input, so the latches are held and the chains are left to the scan simulation"

[[allow]]
what = "latch"
names = ["g_scan*.u_lockup.u_latch"]
reason = "each chain leaves the top's segment through a lockup latch (DLLx1), so that the first slice, on another clock branch, takes the bit half a cycle later"

# AHB-Lite inputs the slave does not decode
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "only word transfers are accepted, so the byte offset within the word is not decoded"

[[allow]]
what = "unread_input"
names = ["haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]",
         "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
         "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the registers are decoded from haddr[7:2] and the upper bits select the slave outside it, through hsel"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which both get OKAY with no wait state"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "every beat is taken as a single zero-wait transfer and no access is refused by protection type, so burst type and protection are not used"

# TAP and MBIST controller
[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_tap.start"]
to = ["u_test.u_start_sync.first"]
reason = "START is a level that the TAP holds for the whole run, taken into fabric_clk by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_mbist.done"]
to = ["u_test.u_done_sync.first"]
reason = "done is a level that holds until START falls, taken into tck by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_test.u_mbist.fail"]
to = ["u_test.u_tap.fail"]
reason = "the fail bits are captured with done and hold while done is set, and the TAP loads them only on the rise of the synchronized done"

# resets
[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func", "mbist"]
reason = "fabric_rst_n clears the two reset synchronizers asynchronously, which release it to fabric_clk (u_reset) and to tck (u_test.u_fabric_rst_hold)"

# capture bypasses u_reset, and shift holds fabric_rst_n released
[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizer, so that scan controls the synchronous resets from the pin. Its paths are bounded by the capture SDC, and the tester changes it only between capture pulses"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 reset of the TAP, which the standard releases with tms high. Test-Logic-Reset then keeps every TAP register at its reset value, the done edge detector aside, which nothing reads until a run starts, so the release may fall anywhere against tck"

# bump map of the 482.112 x 260.28 um die
# The bumps stand on a 50 um checkerboard centred on the die, VDD in the south-west corner. Each feeds
# every M9 strap of its rail under its 16 um pad, at points one strap width apart along the pad.
[power]
# generated by scripts/bumps.py 482.112 260.28
sources.VDD = [
  ["M9", 11.040, 23.140], ["M9", 11.040, 25.140], ["M9", 11.040, 27.140], ["M9", 11.040, 29.140], ["M9", 11.040, 31.140], ["M9", 11.040, 33.140], ["M9", 11.040, 35.140], ["M9", 11.040, 37.140], ["M9", 17.040, 23.140], ["M9", 17.040, 25.140], ["M9", 17.040, 27.140], ["M9", 17.040, 29.140], ["M9", 17.040, 31.140], ["M9", 17.040, 33.140], ["M9", 17.040, 35.140], ["M9", 17.040, 37.140], ["M9", 23.040, 23.140], ["M9", 23.040, 25.140], ["M9", 23.040, 27.140], ["M9", 23.040, 29.140], ["M9", 23.040, 31.140], ["M9", 23.040, 33.140], ["M9", 23.040, 35.140], ["M9", 23.040, 37.140],
  ["M9", 113.040, 23.140], ["M9", 113.040, 25.140], ["M9", 113.040, 27.140], ["M9", 113.040, 29.140], ["M9", 113.040, 31.140], ["M9", 113.040, 33.140], ["M9", 113.040, 35.140], ["M9", 113.040, 37.140], ["M9", 119.040, 23.140], ["M9", 119.040, 25.140], ["M9", 119.040, 27.140], ["M9", 119.040, 29.140], ["M9", 119.040, 31.140], ["M9", 119.040, 33.140], ["M9", 119.040, 35.140], ["M9", 119.040, 37.140],
  ["M9", 215.040, 23.140], ["M9", 215.040, 25.140], ["M9", 215.040, 27.140], ["M9", 215.040, 29.140], ["M9", 215.040, 31.140], ["M9", 215.040, 33.140], ["M9", 215.040, 35.140], ["M9", 215.040, 37.140], ["M9", 221.040, 23.140], ["M9", 221.040, 25.140], ["M9", 221.040, 27.140], ["M9", 221.040, 29.140], ["M9", 221.040, 31.140], ["M9", 221.040, 33.140], ["M9", 221.040, 35.140], ["M9", 221.040, 37.140],
  ["M9", 311.040, 23.140], ["M9", 311.040, 25.140], ["M9", 311.040, 27.140], ["M9", 311.040, 29.140], ["M9", 311.040, 31.140], ["M9", 311.040, 33.140], ["M9", 311.040, 35.140], ["M9", 311.040, 37.140], ["M9", 317.040, 23.140], ["M9", 317.040, 25.140], ["M9", 317.040, 27.140], ["M9", 317.040, 29.140], ["M9", 317.040, 31.140], ["M9", 317.040, 33.140], ["M9", 317.040, 35.140], ["M9", 317.040, 37.140], ["M9", 323.040, 23.140], ["M9", 323.040, 25.140], ["M9", 323.040, 27.140], ["M9", 323.040, 29.140], ["M9", 323.040, 31.140], ["M9", 323.040, 33.140], ["M9", 323.040, 35.140], ["M9", 323.040, 37.140],
  ["M9", 413.040, 23.140], ["M9", 413.040, 25.140], ["M9", 413.040, 27.140], ["M9", 413.040, 29.140], ["M9", 413.040, 31.140], ["M9", 413.040, 33.140], ["M9", 413.040, 35.140], ["M9", 413.040, 37.140], ["M9", 419.040, 23.140], ["M9", 419.040, 25.140], ["M9", 419.040, 27.140], ["M9", 419.040, 29.140], ["M9", 419.040, 31.140], ["M9", 419.040, 33.140], ["M9", 419.040, 35.140], ["M9", 419.040, 37.140],
  ["M9", 65.040, 73.140], ["M9", 65.040, 75.140], ["M9", 65.040, 77.140], ["M9", 65.040, 79.140], ["M9", 65.040, 81.140], ["M9", 65.040, 83.140], ["M9", 65.040, 85.140], ["M9", 65.040, 87.140], ["M9", 71.040, 73.140], ["M9", 71.040, 75.140], ["M9", 71.040, 77.140], ["M9", 71.040, 79.140], ["M9", 71.040, 81.140], ["M9", 71.040, 83.140], ["M9", 71.040, 85.140], ["M9", 71.040, 87.140],
  ["M9", 161.040, 73.140], ["M9", 161.040, 75.140], ["M9", 161.040, 77.140], ["M9", 161.040, 79.140], ["M9", 161.040, 81.140], ["M9", 161.040, 83.140], ["M9", 161.040, 85.140], ["M9", 161.040, 87.140], ["M9", 167.040, 73.140], ["M9", 167.040, 75.140], ["M9", 167.040, 77.140], ["M9", 167.040, 79.140], ["M9", 167.040, 81.140], ["M9", 167.040, 83.140], ["M9", 167.040, 85.140], ["M9", 167.040, 87.140], ["M9", 173.040, 73.140], ["M9", 173.040, 75.140], ["M9", 173.040, 77.140], ["M9", 173.040, 79.140], ["M9", 173.040, 81.140], ["M9", 173.040, 83.140], ["M9", 173.040, 85.140], ["M9", 173.040, 87.140],
  ["M9", 263.040, 73.140], ["M9", 263.040, 75.140], ["M9", 263.040, 77.140], ["M9", 263.040, 79.140], ["M9", 263.040, 81.140], ["M9", 263.040, 83.140], ["M9", 263.040, 85.140], ["M9", 263.040, 87.140], ["M9", 269.040, 73.140], ["M9", 269.040, 75.140], ["M9", 269.040, 77.140], ["M9", 269.040, 79.140], ["M9", 269.040, 81.140], ["M9", 269.040, 83.140], ["M9", 269.040, 85.140], ["M9", 269.040, 87.140],
  ["M9", 365.040, 73.140], ["M9", 365.040, 75.140], ["M9", 365.040, 77.140], ["M9", 365.040, 79.140], ["M9", 365.040, 81.140], ["M9", 365.040, 83.140], ["M9", 365.040, 85.140], ["M9", 365.040, 87.140], ["M9", 371.040, 73.140], ["M9", 371.040, 75.140], ["M9", 371.040, 77.140], ["M9", 371.040, 79.140], ["M9", 371.040, 81.140], ["M9", 371.040, 83.140], ["M9", 371.040, 85.140], ["M9", 371.040, 87.140],
  ["M9", 461.040, 73.140], ["M9", 461.040, 75.140], ["M9", 461.040, 77.140], ["M9", 461.040, 79.140], ["M9", 461.040, 81.140], ["M9", 461.040, 83.140], ["M9", 461.040, 85.140], ["M9", 461.040, 87.140], ["M9", 467.040, 73.140], ["M9", 467.040, 75.140], ["M9", 467.040, 77.140], ["M9", 467.040, 79.140], ["M9", 467.040, 81.140], ["M9", 467.040, 83.140], ["M9", 467.040, 85.140], ["M9", 467.040, 87.140], ["M9", 473.040, 73.140], ["M9", 473.040, 75.140], ["M9", 473.040, 77.140], ["M9", 473.040, 79.140], ["M9", 473.040, 81.140], ["M9", 473.040, 83.140], ["M9", 473.040, 85.140], ["M9", 473.040, 87.140],
  ["M9", 11.040, 123.140], ["M9", 11.040, 125.140], ["M9", 11.040, 127.140], ["M9", 11.040, 129.140], ["M9", 11.040, 131.140], ["M9", 11.040, 133.140], ["M9", 11.040, 135.140], ["M9", 11.040, 137.140], ["M9", 17.040, 123.140], ["M9", 17.040, 125.140], ["M9", 17.040, 127.140], ["M9", 17.040, 129.140], ["M9", 17.040, 131.140], ["M9", 17.040, 133.140], ["M9", 17.040, 135.140], ["M9", 17.040, 137.140], ["M9", 23.040, 123.140], ["M9", 23.040, 125.140], ["M9", 23.040, 127.140], ["M9", 23.040, 129.140], ["M9", 23.040, 131.140], ["M9", 23.040, 133.140], ["M9", 23.040, 135.140], ["M9", 23.040, 137.140],
  ["M9", 113.040, 123.140], ["M9", 113.040, 125.140], ["M9", 113.040, 127.140], ["M9", 113.040, 129.140], ["M9", 113.040, 131.140], ["M9", 113.040, 133.140], ["M9", 113.040, 135.140], ["M9", 113.040, 137.140], ["M9", 119.040, 123.140], ["M9", 119.040, 125.140], ["M9", 119.040, 127.140], ["M9", 119.040, 129.140], ["M9", 119.040, 131.140], ["M9", 119.040, 133.140], ["M9", 119.040, 135.140], ["M9", 119.040, 137.140],
  ["M9", 215.040, 123.140], ["M9", 215.040, 125.140], ["M9", 215.040, 127.140], ["M9", 215.040, 129.140], ["M9", 215.040, 131.140], ["M9", 215.040, 133.140], ["M9", 215.040, 135.140], ["M9", 215.040, 137.140], ["M9", 221.040, 123.140], ["M9", 221.040, 125.140], ["M9", 221.040, 127.140], ["M9", 221.040, 129.140], ["M9", 221.040, 131.140], ["M9", 221.040, 133.140], ["M9", 221.040, 135.140], ["M9", 221.040, 137.140],
  ["M9", 311.040, 123.140], ["M9", 311.040, 125.140], ["M9", 311.040, 127.140], ["M9", 311.040, 129.140], ["M9", 311.040, 131.140], ["M9", 311.040, 133.140], ["M9", 311.040, 135.140], ["M9", 311.040, 137.140], ["M9", 317.040, 123.140], ["M9", 317.040, 125.140], ["M9", 317.040, 127.140], ["M9", 317.040, 129.140], ["M9", 317.040, 131.140], ["M9", 317.040, 133.140], ["M9", 317.040, 135.140], ["M9", 317.040, 137.140], ["M9", 323.040, 123.140], ["M9", 323.040, 125.140], ["M9", 323.040, 127.140], ["M9", 323.040, 129.140], ["M9", 323.040, 131.140], ["M9", 323.040, 133.140], ["M9", 323.040, 135.140], ["M9", 323.040, 137.140],
  ["M9", 413.040, 123.140], ["M9", 413.040, 125.140], ["M9", 413.040, 127.140], ["M9", 413.040, 129.140], ["M9", 413.040, 131.140], ["M9", 413.040, 133.140], ["M9", 413.040, 135.140], ["M9", 413.040, 137.140], ["M9", 419.040, 123.140], ["M9", 419.040, 125.140], ["M9", 419.040, 127.140], ["M9", 419.040, 129.140], ["M9", 419.040, 131.140], ["M9", 419.040, 133.140], ["M9", 419.040, 135.140], ["M9", 419.040, 137.140],
  ["M9", 65.040, 173.140], ["M9", 65.040, 175.140], ["M9", 65.040, 177.140], ["M9", 65.040, 179.140], ["M9", 65.040, 181.140], ["M9", 65.040, 183.140], ["M9", 65.040, 185.140], ["M9", 65.040, 187.140], ["M9", 71.040, 173.140], ["M9", 71.040, 175.140], ["M9", 71.040, 177.140], ["M9", 71.040, 179.140], ["M9", 71.040, 181.140], ["M9", 71.040, 183.140], ["M9", 71.040, 185.140], ["M9", 71.040, 187.140],
  ["M9", 161.040, 173.140], ["M9", 161.040, 175.140], ["M9", 161.040, 177.140], ["M9", 161.040, 179.140], ["M9", 161.040, 181.140], ["M9", 161.040, 183.140], ["M9", 161.040, 185.140], ["M9", 161.040, 187.140], ["M9", 167.040, 173.140], ["M9", 167.040, 175.140], ["M9", 167.040, 177.140], ["M9", 167.040, 179.140], ["M9", 167.040, 181.140], ["M9", 167.040, 183.140], ["M9", 167.040, 185.140], ["M9", 167.040, 187.140], ["M9", 173.040, 173.140], ["M9", 173.040, 175.140], ["M9", 173.040, 177.140], ["M9", 173.040, 179.140], ["M9", 173.040, 181.140], ["M9", 173.040, 183.140], ["M9", 173.040, 185.140], ["M9", 173.040, 187.140],
  ["M9", 263.040, 173.140], ["M9", 263.040, 175.140], ["M9", 263.040, 177.140], ["M9", 263.040, 179.140], ["M9", 263.040, 181.140], ["M9", 263.040, 183.140], ["M9", 263.040, 185.140], ["M9", 263.040, 187.140], ["M9", 269.040, 173.140], ["M9", 269.040, 175.140], ["M9", 269.040, 177.140], ["M9", 269.040, 179.140], ["M9", 269.040, 181.140], ["M9", 269.040, 183.140], ["M9", 269.040, 185.140], ["M9", 269.040, 187.140],
  ["M9", 365.040, 173.140], ["M9", 365.040, 175.140], ["M9", 365.040, 177.140], ["M9", 365.040, 179.140], ["M9", 365.040, 181.140], ["M9", 365.040, 183.140], ["M9", 365.040, 185.140], ["M9", 365.040, 187.140], ["M9", 371.040, 173.140], ["M9", 371.040, 175.140], ["M9", 371.040, 177.140], ["M9", 371.040, 179.140], ["M9", 371.040, 181.140], ["M9", 371.040, 183.140], ["M9", 371.040, 185.140], ["M9", 371.040, 187.140],
  ["M9", 461.040, 173.140], ["M9", 461.040, 175.140], ["M9", 461.040, 177.140], ["M9", 461.040, 179.140], ["M9", 461.040, 181.140], ["M9", 461.040, 183.140], ["M9", 461.040, 185.140], ["M9", 461.040, 187.140], ["M9", 467.040, 173.140], ["M9", 467.040, 175.140], ["M9", 467.040, 177.140], ["M9", 467.040, 179.140], ["M9", 467.040, 181.140], ["M9", 467.040, 183.140], ["M9", 467.040, 185.140], ["M9", 467.040, 187.140], ["M9", 473.040, 173.140], ["M9", 473.040, 175.140], ["M9", 473.040, 177.140], ["M9", 473.040, 179.140], ["M9", 473.040, 181.140], ["M9", 473.040, 183.140], ["M9", 473.040, 185.140], ["M9", 473.040, 187.140],
  ["M9", 11.040, 223.140], ["M9", 11.040, 225.140], ["M9", 11.040, 227.140], ["M9", 11.040, 229.140], ["M9", 11.040, 231.140], ["M9", 11.040, 233.140], ["M9", 11.040, 235.140], ["M9", 11.040, 237.140], ["M9", 17.040, 223.140], ["M9", 17.040, 225.140], ["M9", 17.040, 227.140], ["M9", 17.040, 229.140], ["M9", 17.040, 231.140], ["M9", 17.040, 233.140], ["M9", 17.040, 235.140], ["M9", 17.040, 237.140], ["M9", 23.040, 223.140], ["M9", 23.040, 225.140], ["M9", 23.040, 227.140], ["M9", 23.040, 229.140], ["M9", 23.040, 231.140], ["M9", 23.040, 233.140], ["M9", 23.040, 235.140], ["M9", 23.040, 237.140],
  ["M9", 113.040, 223.140], ["M9", 113.040, 225.140], ["M9", 113.040, 227.140], ["M9", 113.040, 229.140], ["M9", 113.040, 231.140], ["M9", 113.040, 233.140], ["M9", 113.040, 235.140], ["M9", 113.040, 237.140], ["M9", 119.040, 223.140], ["M9", 119.040, 225.140], ["M9", 119.040, 227.140], ["M9", 119.040, 229.140], ["M9", 119.040, 231.140], ["M9", 119.040, 233.140], ["M9", 119.040, 235.140], ["M9", 119.040, 237.140],
  ["M9", 215.040, 223.140], ["M9", 215.040, 225.140], ["M9", 215.040, 227.140], ["M9", 215.040, 229.140], ["M9", 215.040, 231.140], ["M9", 215.040, 233.140], ["M9", 215.040, 235.140], ["M9", 215.040, 237.140], ["M9", 221.040, 223.140], ["M9", 221.040, 225.140], ["M9", 221.040, 227.140], ["M9", 221.040, 229.140], ["M9", 221.040, 231.140], ["M9", 221.040, 233.140], ["M9", 221.040, 235.140], ["M9", 221.040, 237.140],
  ["M9", 311.040, 223.140], ["M9", 311.040, 225.140], ["M9", 311.040, 227.140], ["M9", 311.040, 229.140], ["M9", 311.040, 231.140], ["M9", 311.040, 233.140], ["M9", 311.040, 235.140], ["M9", 311.040, 237.140], ["M9", 317.040, 223.140], ["M9", 317.040, 225.140], ["M9", 317.040, 227.140], ["M9", 317.040, 229.140], ["M9", 317.040, 231.140], ["M9", 317.040, 233.140], ["M9", 317.040, 235.140], ["M9", 317.040, 237.140], ["M9", 323.040, 223.140], ["M9", 323.040, 225.140], ["M9", 323.040, 227.140], ["M9", 323.040, 229.140], ["M9", 323.040, 231.140], ["M9", 323.040, 233.140], ["M9", 323.040, 235.140], ["M9", 323.040, 237.140],
  ["M9", 413.040, 223.140], ["M9", 413.040, 225.140], ["M9", 413.040, 227.140], ["M9", 413.040, 229.140], ["M9", 413.040, 231.140], ["M9", 413.040, 233.140], ["M9", 413.040, 235.140], ["M9", 413.040, 237.140], ["M9", 419.040, 223.140], ["M9", 419.040, 225.140], ["M9", 419.040, 227.140], ["M9", 419.040, 229.140], ["M9", 419.040, 231.140], ["M9", 419.040, 233.140], ["M9", 419.040, 235.140], ["M9", 419.040, 237.140],
]
sources.VSS = [
  ["M9", 62.040, 23.140], ["M9", 62.040, 25.140], ["M9", 62.040, 27.140], ["M9", 62.040, 29.140], ["M9", 62.040, 31.140], ["M9", 62.040, 33.140], ["M9", 62.040, 35.140], ["M9", 62.040, 37.140], ["M9", 68.040, 23.140], ["M9", 68.040, 25.140], ["M9", 68.040, 27.140], ["M9", 68.040, 29.140], ["M9", 68.040, 31.140], ["M9", 68.040, 33.140], ["M9", 68.040, 35.140], ["M9", 68.040, 37.140],
  ["M9", 164.040, 23.140], ["M9", 164.040, 25.140], ["M9", 164.040, 27.140], ["M9", 164.040, 29.140], ["M9", 164.040, 31.140], ["M9", 164.040, 33.140], ["M9", 164.040, 35.140], ["M9", 164.040, 37.140], ["M9", 170.040, 23.140], ["M9", 170.040, 25.140], ["M9", 170.040, 27.140], ["M9", 170.040, 29.140], ["M9", 170.040, 31.140], ["M9", 170.040, 33.140], ["M9", 170.040, 35.140], ["M9", 170.040, 37.140],
  ["M9", 260.040, 23.140], ["M9", 260.040, 25.140], ["M9", 260.040, 27.140], ["M9", 260.040, 29.140], ["M9", 260.040, 31.140], ["M9", 260.040, 33.140], ["M9", 260.040, 35.140], ["M9", 260.040, 37.140], ["M9", 266.040, 23.140], ["M9", 266.040, 25.140], ["M9", 266.040, 27.140], ["M9", 266.040, 29.140], ["M9", 266.040, 31.140], ["M9", 266.040, 33.140], ["M9", 266.040, 35.140], ["M9", 266.040, 37.140], ["M9", 272.040, 23.140], ["M9", 272.040, 25.140], ["M9", 272.040, 27.140], ["M9", 272.040, 29.140], ["M9", 272.040, 31.140], ["M9", 272.040, 33.140], ["M9", 272.040, 35.140], ["M9", 272.040, 37.140],
  ["M9", 362.040, 23.140], ["M9", 362.040, 25.140], ["M9", 362.040, 27.140], ["M9", 362.040, 29.140], ["M9", 362.040, 31.140], ["M9", 362.040, 33.140], ["M9", 362.040, 35.140], ["M9", 362.040, 37.140], ["M9", 368.040, 23.140], ["M9", 368.040, 25.140], ["M9", 368.040, 27.140], ["M9", 368.040, 29.140], ["M9", 368.040, 31.140], ["M9", 368.040, 33.140], ["M9", 368.040, 35.140], ["M9", 368.040, 37.140],
  ["M9", 464.040, 23.140], ["M9", 464.040, 25.140], ["M9", 464.040, 27.140], ["M9", 464.040, 29.140], ["M9", 464.040, 31.140], ["M9", 464.040, 33.140], ["M9", 464.040, 35.140], ["M9", 464.040, 37.140], ["M9", 470.040, 23.140], ["M9", 470.040, 25.140], ["M9", 470.040, 27.140], ["M9", 470.040, 29.140], ["M9", 470.040, 31.140], ["M9", 470.040, 33.140], ["M9", 470.040, 35.140], ["M9", 470.040, 37.140],
  ["M9", 14.040, 73.140], ["M9", 14.040, 75.140], ["M9", 14.040, 77.140], ["M9", 14.040, 79.140], ["M9", 14.040, 81.140], ["M9", 14.040, 83.140], ["M9", 14.040, 85.140], ["M9", 14.040, 87.140], ["M9", 20.040, 73.140], ["M9", 20.040, 75.140], ["M9", 20.040, 77.140], ["M9", 20.040, 79.140], ["M9", 20.040, 81.140], ["M9", 20.040, 83.140], ["M9", 20.040, 85.140], ["M9", 20.040, 87.140],
  ["M9", 110.040, 73.140], ["M9", 110.040, 75.140], ["M9", 110.040, 77.140], ["M9", 110.040, 79.140], ["M9", 110.040, 81.140], ["M9", 110.040, 83.140], ["M9", 110.040, 85.140], ["M9", 110.040, 87.140], ["M9", 116.040, 73.140], ["M9", 116.040, 75.140], ["M9", 116.040, 77.140], ["M9", 116.040, 79.140], ["M9", 116.040, 81.140], ["M9", 116.040, 83.140], ["M9", 116.040, 85.140], ["M9", 116.040, 87.140], ["M9", 122.040, 73.140], ["M9", 122.040, 75.140], ["M9", 122.040, 77.140], ["M9", 122.040, 79.140], ["M9", 122.040, 81.140], ["M9", 122.040, 83.140], ["M9", 122.040, 85.140], ["M9", 122.040, 87.140],
  ["M9", 212.040, 73.140], ["M9", 212.040, 75.140], ["M9", 212.040, 77.140], ["M9", 212.040, 79.140], ["M9", 212.040, 81.140], ["M9", 212.040, 83.140], ["M9", 212.040, 85.140], ["M9", 212.040, 87.140], ["M9", 218.040, 73.140], ["M9", 218.040, 75.140], ["M9", 218.040, 77.140], ["M9", 218.040, 79.140], ["M9", 218.040, 81.140], ["M9", 218.040, 83.140], ["M9", 218.040, 85.140], ["M9", 218.040, 87.140],
  ["M9", 314.040, 73.140], ["M9", 314.040, 75.140], ["M9", 314.040, 77.140], ["M9", 314.040, 79.140], ["M9", 314.040, 81.140], ["M9", 314.040, 83.140], ["M9", 314.040, 85.140], ["M9", 314.040, 87.140], ["M9", 320.040, 73.140], ["M9", 320.040, 75.140], ["M9", 320.040, 77.140], ["M9", 320.040, 79.140], ["M9", 320.040, 81.140], ["M9", 320.040, 83.140], ["M9", 320.040, 85.140], ["M9", 320.040, 87.140],
  ["M9", 410.040, 73.140], ["M9", 410.040, 75.140], ["M9", 410.040, 77.140], ["M9", 410.040, 79.140], ["M9", 410.040, 81.140], ["M9", 410.040, 83.140], ["M9", 410.040, 85.140], ["M9", 410.040, 87.140], ["M9", 416.040, 73.140], ["M9", 416.040, 75.140], ["M9", 416.040, 77.140], ["M9", 416.040, 79.140], ["M9", 416.040, 81.140], ["M9", 416.040, 83.140], ["M9", 416.040, 85.140], ["M9", 416.040, 87.140], ["M9", 422.040, 73.140], ["M9", 422.040, 75.140], ["M9", 422.040, 77.140], ["M9", 422.040, 79.140], ["M9", 422.040, 81.140], ["M9", 422.040, 83.140], ["M9", 422.040, 85.140], ["M9", 422.040, 87.140],
  ["M9", 62.040, 123.140], ["M9", 62.040, 125.140], ["M9", 62.040, 127.140], ["M9", 62.040, 129.140], ["M9", 62.040, 131.140], ["M9", 62.040, 133.140], ["M9", 62.040, 135.140], ["M9", 62.040, 137.140], ["M9", 68.040, 123.140], ["M9", 68.040, 125.140], ["M9", 68.040, 127.140], ["M9", 68.040, 129.140], ["M9", 68.040, 131.140], ["M9", 68.040, 133.140], ["M9", 68.040, 135.140], ["M9", 68.040, 137.140],
  ["M9", 164.040, 123.140], ["M9", 164.040, 125.140], ["M9", 164.040, 127.140], ["M9", 164.040, 129.140], ["M9", 164.040, 131.140], ["M9", 164.040, 133.140], ["M9", 164.040, 135.140], ["M9", 164.040, 137.140], ["M9", 170.040, 123.140], ["M9", 170.040, 125.140], ["M9", 170.040, 127.140], ["M9", 170.040, 129.140], ["M9", 170.040, 131.140], ["M9", 170.040, 133.140], ["M9", 170.040, 135.140], ["M9", 170.040, 137.140],
  ["M9", 260.040, 123.140], ["M9", 260.040, 125.140], ["M9", 260.040, 127.140], ["M9", 260.040, 129.140], ["M9", 260.040, 131.140], ["M9", 260.040, 133.140], ["M9", 260.040, 135.140], ["M9", 260.040, 137.140], ["M9", 266.040, 123.140], ["M9", 266.040, 125.140], ["M9", 266.040, 127.140], ["M9", 266.040, 129.140], ["M9", 266.040, 131.140], ["M9", 266.040, 133.140], ["M9", 266.040, 135.140], ["M9", 266.040, 137.140], ["M9", 272.040, 123.140], ["M9", 272.040, 125.140], ["M9", 272.040, 127.140], ["M9", 272.040, 129.140], ["M9", 272.040, 131.140], ["M9", 272.040, 133.140], ["M9", 272.040, 135.140], ["M9", 272.040, 137.140],
  ["M9", 362.040, 123.140], ["M9", 362.040, 125.140], ["M9", 362.040, 127.140], ["M9", 362.040, 129.140], ["M9", 362.040, 131.140], ["M9", 362.040, 133.140], ["M9", 362.040, 135.140], ["M9", 362.040, 137.140], ["M9", 368.040, 123.140], ["M9", 368.040, 125.140], ["M9", 368.040, 127.140], ["M9", 368.040, 129.140], ["M9", 368.040, 131.140], ["M9", 368.040, 133.140], ["M9", 368.040, 135.140], ["M9", 368.040, 137.140],
  ["M9", 464.040, 123.140], ["M9", 464.040, 125.140], ["M9", 464.040, 127.140], ["M9", 464.040, 129.140], ["M9", 464.040, 131.140], ["M9", 464.040, 133.140], ["M9", 464.040, 135.140], ["M9", 464.040, 137.140], ["M9", 470.040, 123.140], ["M9", 470.040, 125.140], ["M9", 470.040, 127.140], ["M9", 470.040, 129.140], ["M9", 470.040, 131.140], ["M9", 470.040, 133.140], ["M9", 470.040, 135.140], ["M9", 470.040, 137.140],
  ["M9", 14.040, 173.140], ["M9", 14.040, 175.140], ["M9", 14.040, 177.140], ["M9", 14.040, 179.140], ["M9", 14.040, 181.140], ["M9", 14.040, 183.140], ["M9", 14.040, 185.140], ["M9", 14.040, 187.140], ["M9", 20.040, 173.140], ["M9", 20.040, 175.140], ["M9", 20.040, 177.140], ["M9", 20.040, 179.140], ["M9", 20.040, 181.140], ["M9", 20.040, 183.140], ["M9", 20.040, 185.140], ["M9", 20.040, 187.140],
  ["M9", 110.040, 173.140], ["M9", 110.040, 175.140], ["M9", 110.040, 177.140], ["M9", 110.040, 179.140], ["M9", 110.040, 181.140], ["M9", 110.040, 183.140], ["M9", 110.040, 185.140], ["M9", 110.040, 187.140], ["M9", 116.040, 173.140], ["M9", 116.040, 175.140], ["M9", 116.040, 177.140], ["M9", 116.040, 179.140], ["M9", 116.040, 181.140], ["M9", 116.040, 183.140], ["M9", 116.040, 185.140], ["M9", 116.040, 187.140], ["M9", 122.040, 173.140], ["M9", 122.040, 175.140], ["M9", 122.040, 177.140], ["M9", 122.040, 179.140], ["M9", 122.040, 181.140], ["M9", 122.040, 183.140], ["M9", 122.040, 185.140], ["M9", 122.040, 187.140],
  ["M9", 212.040, 173.140], ["M9", 212.040, 175.140], ["M9", 212.040, 177.140], ["M9", 212.040, 179.140], ["M9", 212.040, 181.140], ["M9", 212.040, 183.140], ["M9", 212.040, 185.140], ["M9", 212.040, 187.140], ["M9", 218.040, 173.140], ["M9", 218.040, 175.140], ["M9", 218.040, 177.140], ["M9", 218.040, 179.140], ["M9", 218.040, 181.140], ["M9", 218.040, 183.140], ["M9", 218.040, 185.140], ["M9", 218.040, 187.140],
  ["M9", 314.040, 173.140], ["M9", 314.040, 175.140], ["M9", 314.040, 177.140], ["M9", 314.040, 179.140], ["M9", 314.040, 181.140], ["M9", 314.040, 183.140], ["M9", 314.040, 185.140], ["M9", 314.040, 187.140], ["M9", 320.040, 173.140], ["M9", 320.040, 175.140], ["M9", 320.040, 177.140], ["M9", 320.040, 179.140], ["M9", 320.040, 181.140], ["M9", 320.040, 183.140], ["M9", 320.040, 185.140], ["M9", 320.040, 187.140],
  ["M9", 410.040, 173.140], ["M9", 410.040, 175.140], ["M9", 410.040, 177.140], ["M9", 410.040, 179.140], ["M9", 410.040, 181.140], ["M9", 410.040, 183.140], ["M9", 410.040, 185.140], ["M9", 410.040, 187.140], ["M9", 416.040, 173.140], ["M9", 416.040, 175.140], ["M9", 416.040, 177.140], ["M9", 416.040, 179.140], ["M9", 416.040, 181.140], ["M9", 416.040, 183.140], ["M9", 416.040, 185.140], ["M9", 416.040, 187.140], ["M9", 422.040, 173.140], ["M9", 422.040, 175.140], ["M9", 422.040, 177.140], ["M9", 422.040, 179.140], ["M9", 422.040, 181.140], ["M9", 422.040, 183.140], ["M9", 422.040, 185.140], ["M9", 422.040, 187.140],
  ["M9", 62.040, 223.140], ["M9", 62.040, 225.140], ["M9", 62.040, 227.140], ["M9", 62.040, 229.140], ["M9", 62.040, 231.140], ["M9", 62.040, 233.140], ["M9", 62.040, 235.140], ["M9", 62.040, 237.140], ["M9", 68.040, 223.140], ["M9", 68.040, 225.140], ["M9", 68.040, 227.140], ["M9", 68.040, 229.140], ["M9", 68.040, 231.140], ["M9", 68.040, 233.140], ["M9", 68.040, 235.140], ["M9", 68.040, 237.140],
  ["M9", 164.040, 223.140], ["M9", 164.040, 225.140], ["M9", 164.040, 227.140], ["M9", 164.040, 229.140], ["M9", 164.040, 231.140], ["M9", 164.040, 233.140], ["M9", 164.040, 235.140], ["M9", 164.040, 237.140], ["M9", 170.040, 223.140], ["M9", 170.040, 225.140], ["M9", 170.040, 227.140], ["M9", 170.040, 229.140], ["M9", 170.040, 231.140], ["M9", 170.040, 233.140], ["M9", 170.040, 235.140], ["M9", 170.040, 237.140],
  ["M9", 260.040, 223.140], ["M9", 260.040, 225.140], ["M9", 260.040, 227.140], ["M9", 260.040, 229.140], ["M9", 260.040, 231.140], ["M9", 260.040, 233.140], ["M9", 260.040, 235.140], ["M9", 260.040, 237.140], ["M9", 266.040, 223.140], ["M9", 266.040, 225.140], ["M9", 266.040, 227.140], ["M9", 266.040, 229.140], ["M9", 266.040, 231.140], ["M9", 266.040, 233.140], ["M9", 266.040, 235.140], ["M9", 266.040, 237.140], ["M9", 272.040, 223.140], ["M9", 272.040, 225.140], ["M9", 272.040, 227.140], ["M9", 272.040, 229.140], ["M9", 272.040, 231.140], ["M9", 272.040, 233.140], ["M9", 272.040, 235.140], ["M9", 272.040, 237.140],
  ["M9", 362.040, 223.140], ["M9", 362.040, 225.140], ["M9", 362.040, 227.140], ["M9", 362.040, 229.140], ["M9", 362.040, 231.140], ["M9", 362.040, 233.140], ["M9", 362.040, 235.140], ["M9", 362.040, 237.140], ["M9", 368.040, 223.140], ["M9", 368.040, 225.140], ["M9", 368.040, 227.140], ["M9", 368.040, 229.140], ["M9", 368.040, 231.140], ["M9", 368.040, 233.140], ["M9", 368.040, 235.140], ["M9", 368.040, 237.140],
  ["M9", 464.040, 223.140], ["M9", 464.040, 225.140], ["M9", 464.040, 227.140], ["M9", 464.040, 229.140], ["M9", 464.040, 231.140], ["M9", 464.040, 233.140], ["M9", 464.040, 235.140], ["M9", 464.040, 237.140], ["M9", 470.040, 223.140], ["M9", 470.040, 225.140], ["M9", 470.040, 227.140], ["M9", 470.040, 229.140], ["M9", 470.040, 231.140], ["M9", 470.040, 233.140], ["M9", 470.040, 235.140], ["M9", 470.040, 237.140],
]

# faults of the project's own checks
[[fault]]
name = "xcheck_hresp_without_reset"
build = "python3 tests/faults/hresp_without_reset.py build/fts_top_eco1"
command = "make xcheck TOP_DIR=build/fts_top_eco1"
says = "hresp is x after reset"
release = true
needs = ["build/fts_top_eco1/final.v", "build/fts_slice/final.v"]

[[fault]]
name = "mbist_flag_stuck"
build = "python3 tests/faults/mbist_flag_stuck.py"
command = "make mbist-sim TOP_DIR=build/fts_top_eco1"
says = "run: 0 FAIL bits set, 1 expected"
release = true
needs = ["build/fts_top_eco1/final.v", "build/fts_slice/final.v"]

[[fault]]
name = "scan_flop_bypassed"
build = "python3 tests/faults/scan_flop_bypassed.py build/fts_top_eco1"
command = "make scan-sim TOP_DIR=build/fts_top_eco1"
says = "of 8 chains wrong"
release = true
needs = ["build/fts_top_eco1/final.v", "build/fts_slice/final.v", "build/fts_top_eco1/scan_chains.txt"]

[[fault]]
name = "flat_slow_steer_net"
build = "python3 tests/faults/slow_steer_net.py build/fts_top_eco1"
command = "make flat-timing TOP_DIR=build/fts_top_eco1 TOP_SIGNOFF=build/signoff/fts_top_eco1"
says = "flat-timing: FAIL (setup"
release = true
needs = ["build/fts_top_eco1/final.v", "build/fts_slice/final.v", "build/fts_top_eco1/final.spef", "build/fts_slice/final.spef"]

[[fault]]
name = "targets_unbalanced_chains"
build = "python3 tests/faults/unbalanced_slice_chains.py"
command = "make targets TOP_DIR=build/fts_top_eco1 TARGETS_TOP_SPEF=build/fts_top_eco1/final.spef"
says = "targets: FAIL (fts_slice scan chains)"
release = true
needs = ["build/fts_slice/final.odb", "build/fts_top_eco1/final.odb", "build/fts_top_eco1/final.spef", "build/fts_top_eco1/scan_chains.txt"]

# The chain and floorplan checks name their database with -o, so that make takes it as it
# stands rather than rebuilding it, and the stages before it, whenever a flow script changes.
[[fault]]
name = "chains_slice_cut"
build = "openroad -no_init -exit tests/faults/cut_slice_chain.tcl"
command = "make check-chains CHAIN_LEVEL=fts_slice -o build/fts_slice/6_stitch.odb"
says = "failures"
needs = ["build/fts_slice/6_stitch.odb"]

[[fault]]
name = "chains_top_out_of_order"
build = "python3 tests/faults/chain_report_out_of_order.py"
command = "make check-chains CHAIN_LEVEL=fts_top -o build/fts_top/6_stitch.odb"
says = "chain 1: report order differs from the netlist"
needs = ["build/fts_top/6_stitch.odb", "build/fts_top/scan_chains.txt"]

[[fault]]
name = "floorplan_flipped_macro"
build = "openroad -no_init -exit tests/faults/flipped_state_macro.tcl"
command = "make check-floorplan -o build/fts_slice/5_place.odb"
says = "pin edge west, towards the centre east"
needs = ["build/fts_slice/5_place.odb"]

[[fault]]
name = "pin_order_swapped"
build = "python3 tests/faults/swapped_pins.py build/fts_top_eco1/final.def cmd0_valid cmd7_valid"
command = "make pin-order PIN_ORDER_TOP=build/fts_top_eco1"
says = "is out of order"
release = true
needs = ["build/fts_slice/final.def", "build/fts_top_eco1/final.def"]

[[fault]]
name = "slice_pin_order_swapped"
build = "python3 tests/faults/swapped_pins.py build/fts_slice/final.def fabric_clk test_mode"
command = "make pin-order PIN_ORDER_TOP=build/fts_top_eco1"
says = "is out of order"
release = true
needs = ["build/fts_slice/final.def", "build/fts_top_eco1/final.def"]

[[fault]]
name = "chain_files_tied_off"
build = "python3 tests/faults/slice_chain_tied_off.py"
command = "make chain-files CHAIN_TOP=build/fts_top_eco1"
says = "no chain file written"
release = true
needs = ["build/fts_slice/final.v", "build/fts_top_eco1/final.v", "build/fts_top_eco1/scan_chains.txt"]
