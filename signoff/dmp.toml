include = "signoff/dmp.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
patience = 4

[vars]
stage = "final"                     # -D stage=detail_place judges the placed database

[files]
synth = "build/dmp/synth.v"
odb = "build/dmp/$stage.odb"
gds = "build/dmp/final.gds"

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/dmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmp_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the front end answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "constant_output"
names = ["llr_data[60]", "llr_data[61]", "llr_data[62]", "llr_data[63]", "llr_data[124]", "llr_data[125]", "llr_data[126]", "llr_data[127]"]
reason = "each 64-bit half carries twelve 5-bit LLRs in bits 59..0, and the interface fixes bits 63..60 at zero"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words and the interface ignores address bits 1..0"

# POWER

[power]
workload = "test=workload"
# Feed points where the chip's M8 straps (20 um pitch for each net) cross the
# block's M7 straps, written by scripts/power_sources.tcl (make power-sources).
sources.VDD = [
  ["M7", 5.134, 5.000],
  ["M7", 5.134, 25.000],
  ["M7", 5.134, 45.000],
  ["M7", 5.134, 65.000],
  ["M7", 5.134, 85.000],
  ["M7", 5.134, 105.000],
  ["M7", 5.134, 125.000],
  ["M7", 5.134, 145.000],
  ["M7", 5.134, 165.000],
  ["M7", 15.934, 5.000],
  ["M7", 15.934, 25.000],
  ["M7", 15.934, 45.000],
  ["M7", 15.934, 65.000],
  ["M7", 15.934, 85.000],
  ["M7", 15.934, 105.000],
  ["M7", 15.934, 125.000],
  ["M7", 15.934, 145.000],
  ["M7", 15.934, 165.000],
  ["M7", 26.734, 5.000],
  ["M7", 26.734, 25.000],
  ["M7", 26.734, 45.000],
  ["M7", 26.734, 65.000],
  ["M7", 26.734, 85.000],
  ["M7", 26.734, 105.000],
  ["M7", 26.734, 125.000],
  ["M7", 26.734, 145.000],
  ["M7", 26.734, 165.000],
  ["M7", 37.534, 5.000],
  ["M7", 37.534, 25.000],
  ["M7", 37.534, 45.000],
  ["M7", 37.534, 65.000],
  ["M7", 37.534, 85.000],
  ["M7", 37.534, 105.000],
  ["M7", 37.534, 125.000],
  ["M7", 37.534, 145.000],
  ["M7", 37.534, 165.000],
  ["M7", 48.334, 5.000],
  ["M7", 48.334, 25.000],
  ["M7", 48.334, 45.000],
  ["M7", 48.334, 65.000],
  ["M7", 48.334, 85.000],
  ["M7", 48.334, 105.000],
  ["M7", 48.334, 125.000],
  ["M7", 48.334, 145.000],
  ["M7", 48.334, 165.000],
  ["M7", 59.134, 5.000],
  ["M7", 59.134, 25.000],
  ["M7", 59.134, 45.000],
  ["M7", 59.134, 65.000],
  ["M7", 59.134, 85.000],
  ["M7", 59.134, 105.000],
  ["M7", 59.134, 125.000],
  ["M7", 59.134, 145.000],
  ["M7", 59.134, 165.000],
  ["M7", 69.934, 5.000],
  ["M7", 69.934, 25.000],
  ["M7", 69.934, 45.000],
  ["M7", 69.934, 65.000],
  ["M7", 69.934, 85.000],
  ["M7", 69.934, 105.000],
  ["M7", 69.934, 125.000],
  ["M7", 69.934, 145.000],
  ["M7", 69.934, 165.000],
  ["M7", 80.734, 5.000],
  ["M7", 80.734, 25.000],
  ["M7", 80.734, 45.000],
  ["M7", 80.734, 65.000],
  ["M7", 80.734, 85.000],
  ["M7", 80.734, 105.000],
  ["M7", 80.734, 125.000],
  ["M7", 80.734, 145.000],
  ["M7", 80.734, 165.000],
  ["M7", 91.534, 5.000],
  ["M7", 91.534, 25.000],
  ["M7", 91.534, 45.000],
  ["M7", 91.534, 65.000],
  ["M7", 91.534, 85.000],
  ["M7", 91.534, 105.000],
  ["M7", 91.534, 125.000],
  ["M7", 91.534, 145.000],
  ["M7", 91.534, 165.000],
  ["M7", 100.212, 25.000],
  ["M7", 100.212, 65.000],
  ["M7", 100.212, 105.000],
  ["M7", 100.212, 125.000],
  ["M7", 100.212, 165.000],
  ["M7", 102.334, 5.000],
  ["M7", 102.334, 45.000],
  ["M7", 102.334, 85.000],
  ["M7", 102.932, 25.000],
  ["M7", 102.932, 65.000],
  ["M7", 102.932, 105.000],
  ["M7", 102.932, 125.000],
  ["M7", 102.932, 165.000],
  ["M7", 105.652, 25.000],
  ["M7", 105.652, 65.000],
  ["M7", 105.652, 105.000],
  ["M7", 105.652, 125.000],
  ["M7", 105.652, 165.000],
  ["M7", 113.134, 5.000],
  ["M7", 113.134, 25.000],
  ["M7", 113.134, 45.000],
  ["M7", 113.134, 65.000],
  ["M7", 113.134, 85.000],
  ["M7", 113.134, 105.000],
  ["M7", 113.134, 125.000],
  ["M7", 113.134, 145.000],
  ["M7", 113.134, 165.000],
  ["M7", 120.570, 105.000],
  ["M7", 120.570, 125.000],
  ["M7", 120.570, 145.000],
  ["M7", 120.570, 165.000],
  ["M7", 123.290, 105.000],
  ["M7", 123.290, 125.000],
  ["M7", 123.290, 145.000],
  ["M7", 123.290, 165.000],
  ["M7", 123.934, 5.000],
  ["M7", 123.934, 25.000],
  ["M7", 123.934, 45.000],
  ["M7", 123.934, 65.000],
  ["M7", 123.934, 85.000],
  ["M7", 126.010, 105.000],
  ["M7", 126.010, 125.000],
  ["M7", 126.010, 145.000],
  ["M7", 126.010, 165.000],
  ["M7", 128.730, 105.000],
  ["M7", 128.730, 125.000],
  ["M7", 128.730, 145.000],
  ["M7", 128.730, 165.000],
  ["M7", 131.450, 105.000],
  ["M7", 131.450, 125.000],
  ["M7", 131.450, 145.000],
  ["M7", 131.450, 165.000],
  ["M7", 134.170, 105.000],
  ["M7", 134.170, 125.000],
  ["M7", 134.170, 145.000],
  ["M7", 134.170, 165.000],
  ["M7", 134.734, 5.000],
  ["M7", 134.734, 25.000],
  ["M7", 134.734, 45.000],
  ["M7", 134.734, 65.000],
  ["M7", 134.734, 85.000],
  ["M7", 145.534, 5.000],
  ["M7", 145.534, 25.000],
  ["M7", 145.534, 45.000],
  ["M7", 145.534, 65.000],
  ["M7", 155.292, 25.000],
  ["M7", 156.334, 65.000],
  ["M7", 158.012, 25.000],
  ["M7", 160.732, 25.000],
  ["M7", 163.452, 25.000],
  ["M7", 166.172, 25.000],
  ["M7", 167.134, 65.000],
  ["M7", 168.892, 25.000],
  ["M7", 177.934, 65.000],
  ["M7", 179.970, 25.000],
  ["M7", 182.690, 25.000],
  ["M7", 185.410, 25.000],
  ["M7", 188.130, 25.000],
  ["M7", 188.734, 65.000],
  ["M7", 190.850, 25.000],
  ["M7", 193.570, 25.000],
  ["M7", 199.534, 5.000],
  ["M7", 199.534, 25.000],
  ["M7", 199.534, 45.000],
  ["M7", 199.534, 65.000],
  ["M7", 210.334, 5.000],
  ["M7", 210.334, 25.000],
  ["M7", 210.334, 45.000],
  ["M7", 210.334, 65.000],
  ["M7", 221.134, 5.000],
  ["M7", 221.134, 25.000],
  ["M7", 221.134, 45.000],
  ["M7", 221.134, 65.000],
  ["M7", 231.934, 5.000],
  ["M7", 231.934, 25.000],
  ["M7", 231.934, 45.000],
  ["M7", 231.934, 65.000],
  ["M7", 242.734, 5.000],
  ["M7", 242.734, 25.000],
  ["M7", 242.734, 45.000],
  ["M7", 242.734, 65.000],
  ["M7", 253.534, 5.000],
  ["M7", 253.534, 25.000],
  ["M7", 253.534, 45.000],
  ["M7", 253.534, 65.000],
  ["M7", 264.334, 5.000],
  ["M7", 264.334, 25.000],
  ["M7", 264.334, 45.000],
  ["M7", 264.334, 65.000],
  ["M7", 275.134, 5.000],
  ["M7", 275.134, 25.000],
  ["M7", 275.134, 45.000],
  ["M7", 275.134, 65.000],
  ["M7", 285.934, 5.000],
  ["M7", 285.934, 25.000],
  ["M7", 285.934, 45.000],
  ["M7", 285.934, 65.000],
]
sources.VSS = [
  ["M7", 2.430, 15.000],
  ["M7", 2.430, 35.000],
  ["M7", 2.430, 55.000],
  ["M7", 2.430, 75.000],
  ["M7", 2.430, 95.000],
  ["M7", 2.430, 115.000],
  ["M7", 2.430, 135.000],
  ["M7", 2.430, 155.000],
  ["M7", 2.430, 175.000],
  ["M7", 13.230, 15.000],
  ["M7", 13.230, 35.000],
  ["M7", 13.230, 55.000],
  ["M7", 13.230, 75.000],
  ["M7", 13.230, 95.000],
  ["M7", 13.230, 115.000],
  ["M7", 13.230, 135.000],
  ["M7", 13.230, 155.000],
  ["M7", 13.230, 175.000],
  ["M7", 24.030, 15.000],
  ["M7", 24.030, 35.000],
  ["M7", 24.030, 55.000],
  ["M7", 24.030, 75.000],
  ["M7", 24.030, 95.000],
  ["M7", 24.030, 115.000],
  ["M7", 24.030, 135.000],
  ["M7", 24.030, 155.000],
  ["M7", 24.030, 175.000],
  ["M7", 34.830, 15.000],
  ["M7", 34.830, 35.000],
  ["M7", 34.830, 55.000],
  ["M7", 34.830, 75.000],
  ["M7", 34.830, 95.000],
  ["M7", 34.830, 115.000],
  ["M7", 34.830, 135.000],
  ["M7", 34.830, 155.000],
  ["M7", 34.830, 175.000],
  ["M7", 45.630, 15.000],
  ["M7", 45.630, 35.000],
  ["M7", 45.630, 55.000],
  ["M7", 45.630, 75.000],
  ["M7", 45.630, 95.000],
  ["M7", 45.630, 115.000],
  ["M7", 45.630, 135.000],
  ["M7", 45.630, 155.000],
  ["M7", 45.630, 175.000],
  ["M7", 56.430, 15.000],
  ["M7", 56.430, 35.000],
  ["M7", 56.430, 55.000],
  ["M7", 56.430, 75.000],
  ["M7", 56.430, 95.000],
  ["M7", 56.430, 115.000],
  ["M7", 56.430, 135.000],
  ["M7", 56.430, 155.000],
  ["M7", 56.430, 175.000],
  ["M7", 67.230, 15.000],
  ["M7", 67.230, 35.000],
  ["M7", 67.230, 55.000],
  ["M7", 67.230, 75.000],
  ["M7", 67.230, 95.000],
  ["M7", 67.230, 115.000],
  ["M7", 67.230, 135.000],
  ["M7", 67.230, 155.000],
  ["M7", 67.230, 175.000],
  ["M7", 78.030, 15.000],
  ["M7", 78.030, 35.000],
  ["M7", 78.030, 55.000],
  ["M7", 78.030, 75.000],
  ["M7", 78.030, 95.000],
  ["M7", 78.030, 115.000],
  ["M7", 78.030, 135.000],
  ["M7", 78.030, 155.000],
  ["M7", 78.030, 175.000],
  ["M7", 88.830, 15.000],
  ["M7", 88.830, 35.000],
  ["M7", 88.830, 55.000],
  ["M7", 88.830, 75.000],
  ["M7", 88.830, 95.000],
  ["M7", 88.830, 115.000],
  ["M7", 88.830, 135.000],
  ["M7", 88.830, 155.000],
  ["M7", 88.830, 175.000],
  ["M7", 98.852, 15.000],
  ["M7", 98.852, 55.000],
  ["M7", 98.852, 75.000],
  ["M7", 98.852, 115.000],
  ["M7", 98.852, 155.000],
  ["M7", 99.630, 95.000],
  ["M7", 99.630, 135.000],
  ["M7", 99.630, 175.000],
  ["M7", 101.572, 15.000],
  ["M7", 101.572, 55.000],
  ["M7", 101.572, 75.000],
  ["M7", 101.572, 115.000],
  ["M7", 101.572, 155.000],
  ["M7", 104.292, 15.000],
  ["M7", 104.292, 55.000],
  ["M7", 104.292, 75.000],
  ["M7", 104.292, 115.000],
  ["M7", 104.292, 155.000],
  ["M7", 110.430, 15.000],
  ["M7", 110.430, 35.000],
  ["M7", 110.430, 55.000],
  ["M7", 110.430, 75.000],
  ["M7", 110.430, 95.000],
  ["M7", 110.430, 115.000],
  ["M7", 110.430, 135.000],
  ["M7", 110.430, 155.000],
  ["M7", 110.430, 175.000],
  ["M7", 119.210, 115.000],
  ["M7", 119.210, 135.000],
  ["M7", 119.210, 155.000],
  ["M7", 119.210, 175.000],
  ["M7", 121.230, 15.000],
  ["M7", 121.230, 35.000],
  ["M7", 121.230, 55.000],
  ["M7", 121.230, 75.000],
  ["M7", 121.930, 115.000],
  ["M7", 121.930, 135.000],
  ["M7", 121.930, 155.000],
  ["M7", 121.930, 175.000],
  ["M7", 124.650, 115.000],
  ["M7", 124.650, 135.000],
  ["M7", 124.650, 155.000],
  ["M7", 124.650, 175.000],
  ["M7", 127.370, 115.000],
  ["M7", 127.370, 135.000],
  ["M7", 127.370, 155.000],
  ["M7", 127.370, 175.000],
  ["M7", 130.090, 115.000],
  ["M7", 130.090, 135.000],
  ["M7", 130.090, 155.000],
  ["M7", 130.090, 175.000],
  ["M7", 132.030, 15.000],
  ["M7", 132.030, 35.000],
  ["M7", 132.030, 55.000],
  ["M7", 132.030, 75.000],
  ["M7", 132.810, 115.000],
  ["M7", 132.810, 135.000],
  ["M7", 132.810, 155.000],
  ["M7", 132.810, 175.000],
  ["M7", 142.830, 15.000],
  ["M7", 142.830, 35.000],
  ["M7", 142.830, 55.000],
  ["M7", 142.830, 75.000],
  ["M7", 142.830, 95.000],
  ["M7", 142.830, 115.000],
  ["M7", 142.830, 135.000],
  ["M7", 142.830, 155.000],
  ["M7", 142.830, 175.000],
  ["M7", 153.630, 55.000],
  ["M7", 153.932, 15.000],
  ["M7", 153.932, 35.000],
  ["M7", 156.652, 15.000],
  ["M7", 156.652, 35.000],
  ["M7", 159.372, 15.000],
  ["M7", 159.372, 35.000],
  ["M7", 162.092, 15.000],
  ["M7", 162.092, 35.000],
  ["M7", 164.430, 55.000],
  ["M7", 164.812, 15.000],
  ["M7", 164.812, 35.000],
  ["M7", 167.532, 15.000],
  ["M7", 167.532, 35.000],
  ["M7", 175.230, 15.000],
  ["M7", 175.230, 35.000],
  ["M7", 175.230, 55.000],
  ["M7", 178.610, 15.000],
  ["M7", 178.610, 35.000],
  ["M7", 181.330, 15.000],
  ["M7", 181.330, 35.000],
  ["M7", 184.050, 15.000],
  ["M7", 184.050, 35.000],
  ["M7", 186.030, 55.000],
  ["M7", 186.770, 15.000],
  ["M7", 186.770, 35.000],
  ["M7", 189.490, 15.000],
  ["M7", 189.490, 35.000],
  ["M7", 192.210, 15.000],
  ["M7", 192.210, 35.000],
  ["M7", 196.830, 55.000],
  ["M7", 207.630, 15.000],
  ["M7", 207.630, 35.000],
  ["M7", 207.630, 55.000],
  ["M7", 218.430, 15.000],
  ["M7", 218.430, 35.000],
  ["M7", 218.430, 55.000],
  ["M7", 229.230, 15.000],
  ["M7", 229.230, 35.000],
  ["M7", 229.230, 55.000],
  ["M7", 240.030, 15.000],
  ["M7", 240.030, 35.000],
  ["M7", 240.030, 55.000],
  ["M7", 250.830, 15.000],
  ["M7", 250.830, 35.000],
  ["M7", 250.830, 55.000],
  ["M7", 261.630, 15.000],
  ["M7", 261.630, 35.000],
  ["M7", 261.630, 55.000],
  ["M7", 272.430, 15.000],
  ["M7", 272.430, 35.000],
  ["M7", 272.430, 55.000],
  ["M7", 283.230, 15.000],
  ["M7", 283.230, 35.000],
  ["M7", 283.230, 55.000],
]

