# DESIGN RULES
# The fanout limit that both modes' constraints set.
[timing]
max_fanout = 32

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "resets are asynchronous pins taken into each clock domain by two-flop synchronizers"

# POWER AND DROP
# The chip's grid lands on each of the block's M9 straps through 16 um pads
# at four heights, 48.6 um apart, each pad feeding five points along the
# strap. The points are printed by make feed-points from the final layout.
[power]
sources.VDD = [
  ["M9", 9.76, 16.3], ["M9", 9.76, 20.3], ["M9", 9.76, 24.3], ["M9", 9.76, 28.3], ["M9", 9.76, 32.3],
  ["M9", 31.36, 16.3], ["M9", 31.36, 20.3], ["M9", 31.36, 24.3], ["M9", 31.36, 28.3], ["M9", 31.36, 32.3],
  ["M9", 52.96, 16.3], ["M9", 52.96, 20.3], ["M9", 52.96, 24.3], ["M9", 52.96, 28.3], ["M9", 52.96, 32.3],
  ["M9", 74.56, 16.3], ["M9", 74.56, 20.3], ["M9", 74.56, 24.3], ["M9", 74.56, 28.3], ["M9", 74.56, 32.3],
  ["M9", 96.16, 16.3], ["M9", 96.16, 20.3], ["M9", 96.16, 24.3], ["M9", 96.16, 28.3], ["M9", 96.16, 32.3],
  ["M9", 117.76, 16.3], ["M9", 117.76, 20.3], ["M9", 117.76, 24.3], ["M9", 117.76, 28.3], ["M9", 117.76, 32.3],
  ["M9", 139.36, 16.3], ["M9", 139.36, 20.3], ["M9", 139.36, 24.3], ["M9", 139.36, 28.3], ["M9", 139.36, 32.3],
  ["M9", 160.96, 16.3], ["M9", 160.96, 20.3], ["M9", 160.96, 24.3], ["M9", 160.96, 28.3], ["M9", 160.96, 32.3],
  ["M9", 182.56, 16.3], ["M9", 182.56, 20.3], ["M9", 182.56, 24.3], ["M9", 182.56, 28.3], ["M9", 182.56, 32.3],
  ["M9", 204.16, 16.3], ["M9", 204.16, 20.3], ["M9", 204.16, 24.3], ["M9", 204.16, 28.3], ["M9", 204.16, 32.3],
  ["M9", 225.76, 16.3], ["M9", 225.76, 20.3], ["M9", 225.76, 24.3], ["M9", 225.76, 28.3], ["M9", 225.76, 32.3],
  ["M9", 247.36, 16.3], ["M9", 247.36, 20.3], ["M9", 247.36, 24.3], ["M9", 247.36, 28.3], ["M9", 247.36, 32.3],
  ["M9", 9.76, 64.9], ["M9", 9.76, 68.9], ["M9", 9.76, 72.9], ["M9", 9.76, 76.9], ["M9", 9.76, 80.9],
  ["M9", 31.36, 64.9], ["M9", 31.36, 68.9], ["M9", 31.36, 72.9], ["M9", 31.36, 76.9], ["M9", 31.36, 80.9],
  ["M9", 52.96, 64.9], ["M9", 52.96, 68.9], ["M9", 52.96, 72.9], ["M9", 52.96, 76.9], ["M9", 52.96, 80.9],
  ["M9", 74.56, 64.9], ["M9", 74.56, 68.9], ["M9", 74.56, 72.9], ["M9", 74.56, 76.9], ["M9", 74.56, 80.9],
  ["M9", 96.16, 64.9], ["M9", 96.16, 68.9], ["M9", 96.16, 72.9], ["M9", 96.16, 76.9], ["M9", 96.16, 80.9],
  ["M9", 117.76, 64.9], ["M9", 117.76, 68.9], ["M9", 117.76, 72.9], ["M9", 117.76, 76.9], ["M9", 117.76, 80.9],
  ["M9", 139.36, 64.9], ["M9", 139.36, 68.9], ["M9", 139.36, 72.9], ["M9", 139.36, 76.9], ["M9", 139.36, 80.9],
  ["M9", 160.96, 64.9], ["M9", 160.96, 68.9], ["M9", 160.96, 72.9], ["M9", 160.96, 76.9], ["M9", 160.96, 80.9],
  ["M9", 182.56, 64.9], ["M9", 182.56, 68.9], ["M9", 182.56, 72.9], ["M9", 182.56, 76.9], ["M9", 182.56, 80.9],
  ["M9", 204.16, 64.9], ["M9", 204.16, 68.9], ["M9", 204.16, 72.9], ["M9", 204.16, 76.9], ["M9", 204.16, 80.9],
  ["M9", 225.76, 64.9], ["M9", 225.76, 68.9], ["M9", 225.76, 72.9], ["M9", 225.76, 76.9], ["M9", 225.76, 80.9],
  ["M9", 247.36, 64.9], ["M9", 247.36, 68.9], ["M9", 247.36, 72.9], ["M9", 247.36, 76.9], ["M9", 247.36, 80.9],
  ["M9", 9.76, 113.5], ["M9", 9.76, 117.5], ["M9", 9.76, 121.5], ["M9", 9.76, 125.5], ["M9", 9.76, 129.5],
  ["M9", 31.36, 113.5], ["M9", 31.36, 117.5], ["M9", 31.36, 121.5], ["M9", 31.36, 125.5], ["M9", 31.36, 129.5],
  ["M9", 52.96, 113.5], ["M9", 52.96, 117.5], ["M9", 52.96, 121.5], ["M9", 52.96, 125.5], ["M9", 52.96, 129.5],
  ["M9", 74.56, 113.5], ["M9", 74.56, 117.5], ["M9", 74.56, 121.5], ["M9", 74.56, 125.5], ["M9", 74.56, 129.5],
  ["M9", 96.16, 113.5], ["M9", 96.16, 117.5], ["M9", 96.16, 121.5], ["M9", 96.16, 125.5], ["M9", 96.16, 129.5],
  ["M9", 117.76, 113.5], ["M9", 117.76, 117.5], ["M9", 117.76, 121.5], ["M9", 117.76, 125.5], ["M9", 117.76, 129.5],
  ["M9", 139.36, 113.5], ["M9", 139.36, 117.5], ["M9", 139.36, 121.5], ["M9", 139.36, 125.5], ["M9", 139.36, 129.5],
  ["M9", 160.96, 113.5], ["M9", 160.96, 117.5], ["M9", 160.96, 121.5], ["M9", 160.96, 125.5], ["M9", 160.96, 129.5],
  ["M9", 182.56, 113.5], ["M9", 182.56, 117.5], ["M9", 182.56, 121.5], ["M9", 182.56, 125.5], ["M9", 182.56, 129.5],
  ["M9", 204.16, 113.5], ["M9", 204.16, 117.5], ["M9", 204.16, 121.5], ["M9", 204.16, 125.5], ["M9", 204.16, 129.5],
  ["M9", 225.76, 113.5], ["M9", 225.76, 117.5], ["M9", 225.76, 121.5], ["M9", 225.76, 125.5], ["M9", 225.76, 129.5],
  ["M9", 247.36, 113.5], ["M9", 247.36, 117.5], ["M9", 247.36, 121.5], ["M9", 247.36, 125.5], ["M9", 247.36, 129.5],
  ["M9", 9.76, 162.1], ["M9", 9.76, 166.1], ["M9", 9.76, 170.1], ["M9", 9.76, 174.1], ["M9", 9.76, 178.1],
  ["M9", 31.36, 162.1], ["M9", 31.36, 166.1], ["M9", 31.36, 170.1], ["M9", 31.36, 174.1], ["M9", 31.36, 178.1],
  ["M9", 52.96, 162.1], ["M9", 52.96, 166.1], ["M9", 52.96, 170.1], ["M9", 52.96, 174.1], ["M9", 52.96, 178.1],
  ["M9", 74.56, 162.1], ["M9", 74.56, 166.1], ["M9", 74.56, 170.1], ["M9", 74.56, 174.1], ["M9", 74.56, 178.1],
  ["M9", 96.16, 162.1], ["M9", 96.16, 166.1], ["M9", 96.16, 170.1], ["M9", 96.16, 174.1], ["M9", 96.16, 178.1],
  ["M9", 117.76, 162.1], ["M9", 117.76, 166.1], ["M9", 117.76, 170.1], ["M9", 117.76, 174.1], ["M9", 117.76, 178.1],
  ["M9", 139.36, 162.1], ["M9", 139.36, 166.1], ["M9", 139.36, 170.1], ["M9", 139.36, 174.1], ["M9", 139.36, 178.1],
  ["M9", 160.96, 162.1], ["M9", 160.96, 166.1], ["M9", 160.96, 170.1], ["M9", 160.96, 174.1], ["M9", 160.96, 178.1],
  ["M9", 182.56, 162.1], ["M9", 182.56, 166.1], ["M9", 182.56, 170.1], ["M9", 182.56, 174.1], ["M9", 182.56, 178.1],
  ["M9", 204.16, 162.1], ["M9", 204.16, 166.1], ["M9", 204.16, 170.1], ["M9", 204.16, 174.1], ["M9", 204.16, 178.1],
  ["M9", 225.76, 162.1], ["M9", 225.76, 166.1], ["M9", 225.76, 170.1], ["M9", 225.76, 174.1], ["M9", 225.76, 178.1],
  ["M9", 247.36, 162.1], ["M9", 247.36, 166.1], ["M9", 247.36, 170.1], ["M9", 247.36, 174.1], ["M9", 247.36, 178.1],
]
sources.VSS = [
  ["M9", 6.16, 16.3], ["M9", 6.16, 20.3], ["M9", 6.16, 24.3], ["M9", 6.16, 28.3], ["M9", 6.16, 32.3],
  ["M9", 27.76, 16.3], ["M9", 27.76, 20.3], ["M9", 27.76, 24.3], ["M9", 27.76, 28.3], ["M9", 27.76, 32.3],
  ["M9", 49.36, 16.3], ["M9", 49.36, 20.3], ["M9", 49.36, 24.3], ["M9", 49.36, 28.3], ["M9", 49.36, 32.3],
  ["M9", 70.96, 16.3], ["M9", 70.96, 20.3], ["M9", 70.96, 24.3], ["M9", 70.96, 28.3], ["M9", 70.96, 32.3],
  ["M9", 92.56, 16.3], ["M9", 92.56, 20.3], ["M9", 92.56, 24.3], ["M9", 92.56, 28.3], ["M9", 92.56, 32.3],
  ["M9", 114.16, 16.3], ["M9", 114.16, 20.3], ["M9", 114.16, 24.3], ["M9", 114.16, 28.3], ["M9", 114.16, 32.3],
  ["M9", 135.76, 16.3], ["M9", 135.76, 20.3], ["M9", 135.76, 24.3], ["M9", 135.76, 28.3], ["M9", 135.76, 32.3],
  ["M9", 157.36, 16.3], ["M9", 157.36, 20.3], ["M9", 157.36, 24.3], ["M9", 157.36, 28.3], ["M9", 157.36, 32.3],
  ["M9", 178.96, 16.3], ["M9", 178.96, 20.3], ["M9", 178.96, 24.3], ["M9", 178.96, 28.3], ["M9", 178.96, 32.3],
  ["M9", 200.56, 16.3], ["M9", 200.56, 20.3], ["M9", 200.56, 24.3], ["M9", 200.56, 28.3], ["M9", 200.56, 32.3],
  ["M9", 222.16, 16.3], ["M9", 222.16, 20.3], ["M9", 222.16, 24.3], ["M9", 222.16, 28.3], ["M9", 222.16, 32.3],
  ["M9", 243.76, 16.3], ["M9", 243.76, 20.3], ["M9", 243.76, 24.3], ["M9", 243.76, 28.3], ["M9", 243.76, 32.3],
  ["M9", 6.16, 64.9], ["M9", 6.16, 68.9], ["M9", 6.16, 72.9], ["M9", 6.16, 76.9], ["M9", 6.16, 80.9],
  ["M9", 27.76, 64.9], ["M9", 27.76, 68.9], ["M9", 27.76, 72.9], ["M9", 27.76, 76.9], ["M9", 27.76, 80.9],
  ["M9", 49.36, 64.9], ["M9", 49.36, 68.9], ["M9", 49.36, 72.9], ["M9", 49.36, 76.9], ["M9", 49.36, 80.9],
  ["M9", 70.96, 64.9], ["M9", 70.96, 68.9], ["M9", 70.96, 72.9], ["M9", 70.96, 76.9], ["M9", 70.96, 80.9],
  ["M9", 92.56, 64.9], ["M9", 92.56, 68.9], ["M9", 92.56, 72.9], ["M9", 92.56, 76.9], ["M9", 92.56, 80.9],
  ["M9", 114.16, 64.9], ["M9", 114.16, 68.9], ["M9", 114.16, 72.9], ["M9", 114.16, 76.9], ["M9", 114.16, 80.9],
  ["M9", 135.76, 64.9], ["M9", 135.76, 68.9], ["M9", 135.76, 72.9], ["M9", 135.76, 76.9], ["M9", 135.76, 80.9],
  ["M9", 157.36, 64.9], ["M9", 157.36, 68.9], ["M9", 157.36, 72.9], ["M9", 157.36, 76.9], ["M9", 157.36, 80.9],
  ["M9", 178.96, 64.9], ["M9", 178.96, 68.9], ["M9", 178.96, 72.9], ["M9", 178.96, 76.9], ["M9", 178.96, 80.9],
  ["M9", 200.56, 64.9], ["M9", 200.56, 68.9], ["M9", 200.56, 72.9], ["M9", 200.56, 76.9], ["M9", 200.56, 80.9],
  ["M9", 222.16, 64.9], ["M9", 222.16, 68.9], ["M9", 222.16, 72.9], ["M9", 222.16, 76.9], ["M9", 222.16, 80.9],
  ["M9", 243.76, 64.9], ["M9", 243.76, 68.9], ["M9", 243.76, 72.9], ["M9", 243.76, 76.9], ["M9", 243.76, 80.9],
  ["M9", 6.16, 113.5], ["M9", 6.16, 117.5], ["M9", 6.16, 121.5], ["M9", 6.16, 125.5], ["M9", 6.16, 129.5],
  ["M9", 27.76, 113.5], ["M9", 27.76, 117.5], ["M9", 27.76, 121.5], ["M9", 27.76, 125.5], ["M9", 27.76, 129.5],
  ["M9", 49.36, 113.5], ["M9", 49.36, 117.5], ["M9", 49.36, 121.5], ["M9", 49.36, 125.5], ["M9", 49.36, 129.5],
  ["M9", 70.96, 113.5], ["M9", 70.96, 117.5], ["M9", 70.96, 121.5], ["M9", 70.96, 125.5], ["M9", 70.96, 129.5],
  ["M9", 92.56, 113.5], ["M9", 92.56, 117.5], ["M9", 92.56, 121.5], ["M9", 92.56, 125.5], ["M9", 92.56, 129.5],
  ["M9", 114.16, 113.5], ["M9", 114.16, 117.5], ["M9", 114.16, 121.5], ["M9", 114.16, 125.5], ["M9", 114.16, 129.5],
  ["M9", 135.76, 113.5], ["M9", 135.76, 117.5], ["M9", 135.76, 121.5], ["M9", 135.76, 125.5], ["M9", 135.76, 129.5],
  ["M9", 157.36, 113.5], ["M9", 157.36, 117.5], ["M9", 157.36, 121.5], ["M9", 157.36, 125.5], ["M9", 157.36, 129.5],
  ["M9", 178.96, 113.5], ["M9", 178.96, 117.5], ["M9", 178.96, 121.5], ["M9", 178.96, 125.5], ["M9", 178.96, 129.5],
  ["M9", 200.56, 113.5], ["M9", 200.56, 117.5], ["M9", 200.56, 121.5], ["M9", 200.56, 125.5], ["M9", 200.56, 129.5],
  ["M9", 222.16, 113.5], ["M9", 222.16, 117.5], ["M9", 222.16, 121.5], ["M9", 222.16, 125.5], ["M9", 222.16, 129.5],
  ["M9", 243.76, 113.5], ["M9", 243.76, 117.5], ["M9", 243.76, 121.5], ["M9", 243.76, 125.5], ["M9", 243.76, 129.5],
  ["M9", 6.16, 162.1], ["M9", 6.16, 166.1], ["M9", 6.16, 170.1], ["M9", 6.16, 174.1], ["M9", 6.16, 178.1],
  ["M9", 27.76, 162.1], ["M9", 27.76, 166.1], ["M9", 27.76, 170.1], ["M9", 27.76, 174.1], ["M9", 27.76, 178.1],
  ["M9", 49.36, 162.1], ["M9", 49.36, 166.1], ["M9", 49.36, 170.1], ["M9", 49.36, 174.1], ["M9", 49.36, 178.1],
  ["M9", 70.96, 162.1], ["M9", 70.96, 166.1], ["M9", 70.96, 170.1], ["M9", 70.96, 174.1], ["M9", 70.96, 178.1],
  ["M9", 92.56, 162.1], ["M9", 92.56, 166.1], ["M9", 92.56, 170.1], ["M9", 92.56, 174.1], ["M9", 92.56, 178.1],
  ["M9", 114.16, 162.1], ["M9", 114.16, 166.1], ["M9", 114.16, 170.1], ["M9", 114.16, 174.1], ["M9", 114.16, 178.1],
  ["M9", 135.76, 162.1], ["M9", 135.76, 166.1], ["M9", 135.76, 170.1], ["M9", 135.76, 174.1], ["M9", 135.76, 178.1],
  ["M9", 157.36, 162.1], ["M9", 157.36, 166.1], ["M9", 157.36, 170.1], ["M9", 157.36, 174.1], ["M9", 157.36, 178.1],
  ["M9", 178.96, 162.1], ["M9", 178.96, 166.1], ["M9", 178.96, 170.1], ["M9", 178.96, 174.1], ["M9", 178.96, 178.1],
  ["M9", 200.56, 162.1], ["M9", 200.56, 166.1], ["M9", 200.56, 170.1], ["M9", 200.56, 174.1], ["M9", 200.56, 178.1],
  ["M9", 222.16, 162.1], ["M9", 222.16, 166.1], ["M9", 222.16, 170.1], ["M9", 222.16, 174.1], ["M9", 222.16, 178.1],
  ["M9", 243.76, 162.1], ["M9", 243.76, 166.1], ["M9", 243.76, 170.1], ["M9", 243.76, 174.1], ["M9", 243.76, 178.1],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["dmareq_data[80]", "dmareq_data[81]", "dmareq_data[82]", "dmareq_data[83]", "dmareq_data[84]",
  "dmareq_data[85]", "dmareq_data[86]", "dmareq_data[87]", "dmareq_data[88]", "dmareq_data[89]",
  "dmareq_data[90]", "dmareq_data[91]", "dmareq_data[92]", "dmareq_data[93]", "dmareq_data[94]",
  "dmareq_data[95]"]
reason = "bits [95:80] of a DMA read request are zero by the interface's definition of dmareq_data"

[[allow]]
what = "unread_input"
names = ["rtx_data[41]", "rtx_data[42]", "rtx_data[43]", "rtx_data[44]", "rtx_data[45]", "rtx_data[46]",
  "rtx_data[47]"]
reason = "bits [47:41] of a retransmit request are ignored by the interface's definition of rtx_data"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the control registers are 32 bits wide at word addresses, so the byte offset in the address selects nothing and the write strobes pick the bytes"
