# Samoa-RCE sign-off configuration

include = "signoff/samoa_rce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/samoa_rce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/samoa_rce/base/6_final.odb"
gds = "build/flow/results/asap7/samoa_rce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/samoa_rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/samoa_rce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for a scan flop after the floorplan and stitches the chains after global placement. The RTL ties scan_out low."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset port enters its own two-flop reset synchronizer (samoa_reset_sync) in its clock domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_link.cfg_req", "u_ring.u_core.cfg_ack", "u_ring.u_core.status_req", "u_ring.u_link.status_ack"]
reason = "Each request and acknowledge of the four-phase handshakes between the ring and the core enters a two-flop synchronizer (samoa_sync) in the other domain."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_link.cfg_data", "u_ring.u_core.status_data"]
reason = "The configuration and the status snapshot are held stable while their request is up, and the receiving side loads them through clock gates enabled by the synchronized request."

[power]
mode = "func"
# Feed each rail at its bumps' pad footprints, 16 um pads on a 40 um grid of the rail's own, VDD from (20, 20) um and VSS from (40, 40) um,
# with points every 2 um along the M9 strap under each pad. make flow-bumps writes these lines from the floorplan, so renew them when the outline moves.
sources.VDD = [["M9", 300.000, 12.000], ["M9", 300.000, 14.000], ["M9", 300.000, 16.000], ["M9", 300.000, 18.000], ["M9", 300.000, 20.000], ["M9", 300.000, 22.000], ["M9", 300.000, 24.000], ["M9", 300.000, 26.000], ["M9", 300.000, 28.000], ["M9", 300.000, 52.000], ["M9", 300.000, 54.000], ["M9", 300.000, 56.000], ["M9", 300.000, 58.000], ["M9", 300.000, 60.000], ["M9", 300.000, 62.000], ["M9", 300.000, 64.000], ["M9", 300.000, 66.000], ["M9", 300.000, 68.000], ["M9", 300.000, 92.000], ["M9", 300.000, 94.000], ["M9", 300.000, 96.000], ["M9", 300.000, 98.000], ["M9", 300.000, 100.000], ["M9", 300.000, 102.000], ["M9", 300.000, 104.000], ["M9", 300.000, 106.000], ["M9", 300.000, 108.000], ["M9", 300.000, 132.000], ["M9", 300.000, 134.000], ["M9", 300.000, 136.000], ["M9", 300.000, 138.000], ["M9", 300.000, 140.000], ["M9", 300.000, 142.000], ["M9", 300.000, 144.000], ["M9", 300.000, 146.000], ["M9", 300.000, 148.000], ["M9", 300.000, 172.000], ["M9", 300.000, 174.000], ["M9", 300.000, 176.000], ["M9", 300.000, 178.000], ["M9", 300.000, 180.000], ["M9", 300.000, 182.000], ["M9", 300.000, 184.000], ["M9", 300.000, 186.000], ["M9", 300.000, 188.000], ["M9", 300.000, 212.000], ["M9", 300.000, 214.000], ["M9", 300.000, 216.000], ["M9", 300.000, 218.000], ["M9", 300.000, 220.000], ["M9", 300.000, 222.000], ["M9", 260.000, 12.000], ["M9", 260.000, 14.000], ["M9", 260.000, 16.000], ["M9", 260.000, 18.000], ["M9", 260.000, 20.000], ["M9", 260.000, 22.000], ["M9", 260.000, 24.000], ["M9", 260.000, 26.000], ["M9", 260.000, 28.000], ["M9", 260.000, 52.000], ["M9", 260.000, 54.000], ["M9", 260.000, 56.000], ["M9", 260.000, 58.000], ["M9", 260.000, 60.000], ["M9", 260.000, 62.000], ["M9", 260.000, 64.000], ["M9", 260.000, 66.000], ["M9", 260.000, 68.000], ["M9", 260.000, 92.000], ["M9", 260.000, 94.000], ["M9", 260.000, 96.000], ["M9", 260.000, 98.000], ["M9", 260.000, 100.000], ["M9", 260.000, 102.000], ["M9", 260.000, 104.000], ["M9", 260.000, 106.000], ["M9", 260.000, 108.000], ["M9", 260.000, 132.000], ["M9", 260.000, 134.000], ["M9", 260.000, 136.000], ["M9", 260.000, 138.000], ["M9", 260.000, 140.000], ["M9", 260.000, 142.000], ["M9", 260.000, 144.000], ["M9", 260.000, 146.000], ["M9", 260.000, 148.000], ["M9", 260.000, 172.000], ["M9", 260.000, 174.000], ["M9", 260.000, 176.000], ["M9", 260.000, 178.000], ["M9", 260.000, 180.000], ["M9", 260.000, 182.000], ["M9", 260.000, 184.000], ["M9", 260.000, 186.000], ["M9", 260.000, 188.000], ["M9", 260.000, 212.000], ["M9", 260.000, 214.000], ["M9", 260.000, 216.000], ["M9", 260.000, 218.000], ["M9", 260.000, 220.000], ["M9", 260.000, 222.000], ["M9", 220.000, 12.000], ["M9", 220.000, 14.000], ["M9", 220.000, 16.000], ["M9", 220.000, 18.000], ["M9", 220.000, 20.000], ["M9", 220.000, 22.000], ["M9", 220.000, 24.000], ["M9", 220.000, 26.000], ["M9", 220.000, 28.000], ["M9", 220.000, 52.000], ["M9", 220.000, 54.000], ["M9", 220.000, 56.000], ["M9", 220.000, 58.000], ["M9", 220.000, 60.000], ["M9", 220.000, 62.000], ["M9", 220.000, 64.000], ["M9", 220.000, 66.000], ["M9", 220.000, 68.000], ["M9", 220.000, 92.000], ["M9", 220.000, 94.000], ["M9", 220.000, 96.000], ["M9", 220.000, 98.000], ["M9", 220.000, 100.000], ["M9", 220.000, 102.000], ["M9", 220.000, 104.000], ["M9", 220.000, 106.000], ["M9", 220.000, 108.000], ["M9", 220.000, 132.000], ["M9", 220.000, 134.000], ["M9", 220.000, 136.000], ["M9", 220.000, 138.000], ["M9", 220.000, 140.000], ["M9", 220.000, 142.000], ["M9", 220.000, 144.000], ["M9", 220.000, 146.000], ["M9", 220.000, 148.000], ["M9", 220.000, 172.000], ["M9", 220.000, 174.000], ["M9", 220.000, 176.000], ["M9", 220.000, 178.000], ["M9", 220.000, 180.000], ["M9", 220.000, 182.000], ["M9", 220.000, 184.000], ["M9", 220.000, 186.000], ["M9", 220.000, 188.000], ["M9", 220.000, 212.000], ["M9", 220.000, 214.000], ["M9", 220.000, 216.000], ["M9", 220.000, 218.000], ["M9", 220.000, 220.000], ["M9", 220.000, 222.000], ["M9", 180.000, 12.000], ["M9", 180.000, 14.000], ["M9", 180.000, 16.000], ["M9", 180.000, 18.000], ["M9", 180.000, 20.000], ["M9", 180.000, 22.000], ["M9", 180.000, 24.000], ["M9", 180.000, 26.000], ["M9", 180.000, 28.000], ["M9", 180.000, 52.000], ["M9", 180.000, 54.000], ["M9", 180.000, 56.000], ["M9", 180.000, 58.000], ["M9", 180.000, 60.000], ["M9", 180.000, 62.000], ["M9", 180.000, 64.000], ["M9", 180.000, 66.000], ["M9", 180.000, 68.000], ["M9", 180.000, 92.000], ["M9", 180.000, 94.000], ["M9", 180.000, 96.000], ["M9", 180.000, 98.000], ["M9", 180.000, 100.000], ["M9", 180.000, 102.000], ["M9", 180.000, 104.000], ["M9", 180.000, 106.000], ["M9", 180.000, 108.000], ["M9", 180.000, 132.000], ["M9", 180.000, 134.000], ["M9", 180.000, 136.000], ["M9", 180.000, 138.000], ["M9", 180.000, 140.000], ["M9", 180.000, 142.000], ["M9", 180.000, 144.000], ["M9", 180.000, 146.000], ["M9", 180.000, 148.000], ["M9", 180.000, 172.000], ["M9", 180.000, 174.000], ["M9", 180.000, 176.000], ["M9", 180.000, 178.000], ["M9", 180.000, 180.000], ["M9", 180.000, 182.000], ["M9", 180.000, 184.000], ["M9", 180.000, 186.000], ["M9", 180.000, 188.000], ["M9", 180.000, 212.000], ["M9", 180.000, 214.000], ["M9", 180.000, 216.000], ["M9", 180.000, 218.000], ["M9", 180.000, 220.000], ["M9", 180.000, 222.000], ["M9", 140.000, 12.000], ["M9", 140.000, 14.000], ["M9", 140.000, 16.000], ["M9", 140.000, 18.000], ["M9", 140.000, 20.000], ["M9", 140.000, 22.000], ["M9", 140.000, 24.000], ["M9", 140.000, 26.000], ["M9", 140.000, 28.000], ["M9", 140.000, 52.000], ["M9", 140.000, 54.000], ["M9", 140.000, 56.000], ["M9", 140.000, 58.000], ["M9", 140.000, 60.000], ["M9", 140.000, 62.000], ["M9", 140.000, 64.000], ["M9", 140.000, 66.000], ["M9", 140.000, 68.000], ["M9", 140.000, 92.000], ["M9", 140.000, 94.000], ["M9", 140.000, 96.000], ["M9", 140.000, 98.000], ["M9", 140.000, 100.000], ["M9", 140.000, 102.000], ["M9", 140.000, 104.000], ["M9", 140.000, 106.000], ["M9", 140.000, 108.000], ["M9", 140.000, 132.000], ["M9", 140.000, 134.000], ["M9", 140.000, 136.000], ["M9", 140.000, 138.000], ["M9", 140.000, 140.000], ["M9", 140.000, 142.000], ["M9", 140.000, 144.000], ["M9", 140.000, 146.000], ["M9", 140.000, 148.000], ["M9", 140.000, 172.000], ["M9", 140.000, 174.000], ["M9", 140.000, 176.000], ["M9", 140.000, 178.000], ["M9", 140.000, 180.000], ["M9", 140.000, 182.000], ["M9", 140.000, 184.000], ["M9", 140.000, 186.000], ["M9", 140.000, 188.000], ["M9", 140.000, 212.000], ["M9", 140.000, 214.000], ["M9", 140.000, 216.000], ["M9", 140.000, 218.000], ["M9", 140.000, 220.000], ["M9", 140.000, 222.000], ["M9", 100.000, 12.000], ["M9", 100.000, 14.000], ["M9", 100.000, 16.000], ["M9", 100.000, 18.000], ["M9", 100.000, 20.000], ["M9", 100.000, 22.000], ["M9", 100.000, 24.000], ["M9", 100.000, 26.000], ["M9", 100.000, 28.000], ["M9", 100.000, 52.000], ["M9", 100.000, 54.000], ["M9", 100.000, 56.000], ["M9", 100.000, 58.000], ["M9", 100.000, 60.000], ["M9", 100.000, 62.000], ["M9", 100.000, 64.000], ["M9", 100.000, 66.000], ["M9", 100.000, 68.000], ["M9", 100.000, 92.000], ["M9", 100.000, 94.000], ["M9", 100.000, 96.000], ["M9", 100.000, 98.000], ["M9", 100.000, 100.000], ["M9", 100.000, 102.000], ["M9", 100.000, 104.000], ["M9", 100.000, 106.000], ["M9", 100.000, 108.000], ["M9", 100.000, 132.000], ["M9", 100.000, 134.000], ["M9", 100.000, 136.000], ["M9", 100.000, 138.000], ["M9", 100.000, 140.000], ["M9", 100.000, 142.000], ["M9", 100.000, 144.000], ["M9", 100.000, 146.000], ["M9", 100.000, 148.000], ["M9", 100.000, 172.000], ["M9", 100.000, 174.000], ["M9", 100.000, 176.000], ["M9", 100.000, 178.000], ["M9", 100.000, 180.000], ["M9", 100.000, 182.000], ["M9", 100.000, 184.000], ["M9", 100.000, 186.000], ["M9", 100.000, 188.000], ["M9", 100.000, 212.000], ["M9", 100.000, 214.000], ["M9", 100.000, 216.000], ["M9", 100.000, 218.000], ["M9", 100.000, 220.000], ["M9", 100.000, 222.000], ["M9", 60.000, 12.000], ["M9", 60.000, 14.000], ["M9", 60.000, 16.000], ["M9", 60.000, 18.000], ["M9", 60.000, 20.000], ["M9", 60.000, 22.000], ["M9", 60.000, 24.000], ["M9", 60.000, 26.000], ["M9", 60.000, 28.000], ["M9", 60.000, 52.000], ["M9", 60.000, 54.000], ["M9", 60.000, 56.000], ["M9", 60.000, 58.000], ["M9", 60.000, 60.000], ["M9", 60.000, 62.000], ["M9", 60.000, 64.000], ["M9", 60.000, 66.000], ["M9", 60.000, 68.000], ["M9", 60.000, 92.000], ["M9", 60.000, 94.000], ["M9", 60.000, 96.000], ["M9", 60.000, 98.000], ["M9", 60.000, 100.000], ["M9", 60.000, 102.000], ["M9", 60.000, 104.000], ["M9", 60.000, 106.000], ["M9", 60.000, 108.000], ["M9", 60.000, 132.000], ["M9", 60.000, 134.000], ["M9", 60.000, 136.000], ["M9", 60.000, 138.000], ["M9", 60.000, 140.000], ["M9", 60.000, 142.000], ["M9", 60.000, 144.000], ["M9", 60.000, 146.000], ["M9", 60.000, 148.000], ["M9", 60.000, 172.000], ["M9", 60.000, 174.000], ["M9", 60.000, 176.000], ["M9", 60.000, 178.000], ["M9", 60.000, 180.000], ["M9", 60.000, 182.000], ["M9", 60.000, 184.000], ["M9", 60.000, 186.000], ["M9", 60.000, 188.000], ["M9", 60.000, 212.000], ["M9", 60.000, 214.000], ["M9", 60.000, 216.000], ["M9", 60.000, 218.000], ["M9", 60.000, 220.000], ["M9", 60.000, 222.000], ["M9", 20.000, 12.000], ["M9", 20.000, 14.000], ["M9", 20.000, 16.000], ["M9", 20.000, 18.000], ["M9", 20.000, 20.000], ["M9", 20.000, 22.000], ["M9", 20.000, 24.000], ["M9", 20.000, 26.000], ["M9", 20.000, 28.000], ["M9", 20.000, 52.000], ["M9", 20.000, 54.000], ["M9", 20.000, 56.000], ["M9", 20.000, 58.000], ["M9", 20.000, 60.000], ["M9", 20.000, 62.000], ["M9", 20.000, 64.000], ["M9", 20.000, 66.000], ["M9", 20.000, 68.000], ["M9", 20.000, 92.000], ["M9", 20.000, 94.000], ["M9", 20.000, 96.000], ["M9", 20.000, 98.000], ["M9", 20.000, 100.000], ["M9", 20.000, 102.000], ["M9", 20.000, 104.000], ["M9", 20.000, 106.000], ["M9", 20.000, 108.000], ["M9", 20.000, 132.000], ["M9", 20.000, 134.000], ["M9", 20.000, 136.000], ["M9", 20.000, 138.000], ["M9", 20.000, 140.000], ["M9", 20.000, 142.000], ["M9", 20.000, 144.000], ["M9", 20.000, 146.000], ["M9", 20.000, 148.000], ["M9", 20.000, 172.000], ["M9", 20.000, 174.000], ["M9", 20.000, 176.000], ["M9", 20.000, 178.000], ["M9", 20.000, 180.000], ["M9", 20.000, 182.000], ["M9", 20.000, 184.000], ["M9", 20.000, 186.000], ["M9", 20.000, 188.000], ["M9", 20.000, 212.000], ["M9", 20.000, 214.000], ["M9", 20.000, 216.000], ["M9", 20.000, 218.000], ["M9", 20.000, 220.000], ["M9", 20.000, 222.000]]
sources.VSS = [["M9", 320.000, 32.000], ["M9", 320.000, 34.000], ["M9", 320.000, 36.000], ["M9", 320.000, 38.000], ["M9", 320.000, 40.000], ["M9", 320.000, 42.000], ["M9", 320.000, 44.000], ["M9", 320.000, 46.000], ["M9", 320.000, 48.000], ["M9", 320.000, 72.000], ["M9", 320.000, 74.000], ["M9", 320.000, 76.000], ["M9", 320.000, 78.000], ["M9", 320.000, 80.000], ["M9", 320.000, 82.000], ["M9", 320.000, 84.000], ["M9", 320.000, 86.000], ["M9", 320.000, 88.000], ["M9", 320.000, 112.000], ["M9", 320.000, 114.000], ["M9", 320.000, 116.000], ["M9", 320.000, 118.000], ["M9", 320.000, 120.000], ["M9", 320.000, 122.000], ["M9", 320.000, 124.000], ["M9", 320.000, 126.000], ["M9", 320.000, 128.000], ["M9", 320.000, 152.000], ["M9", 320.000, 154.000], ["M9", 320.000, 156.000], ["M9", 320.000, 158.000], ["M9", 320.000, 160.000], ["M9", 320.000, 162.000], ["M9", 320.000, 164.000], ["M9", 320.000, 166.000], ["M9", 320.000, 168.000], ["M9", 320.000, 192.000], ["M9", 320.000, 194.000], ["M9", 320.000, 196.000], ["M9", 320.000, 198.000], ["M9", 320.000, 200.000], ["M9", 320.000, 202.000], ["M9", 320.000, 204.000], ["M9", 320.000, 206.000], ["M9", 320.000, 208.000], ["M9", 280.000, 32.000], ["M9", 280.000, 34.000], ["M9", 280.000, 36.000], ["M9", 280.000, 38.000], ["M9", 280.000, 40.000], ["M9", 280.000, 42.000], ["M9", 280.000, 44.000], ["M9", 280.000, 46.000], ["M9", 280.000, 48.000], ["M9", 280.000, 72.000], ["M9", 280.000, 74.000], ["M9", 280.000, 76.000], ["M9", 280.000, 78.000], ["M9", 280.000, 80.000], ["M9", 280.000, 82.000], ["M9", 280.000, 84.000], ["M9", 280.000, 86.000], ["M9", 280.000, 88.000], ["M9", 280.000, 112.000], ["M9", 280.000, 114.000], ["M9", 280.000, 116.000], ["M9", 280.000, 118.000], ["M9", 280.000, 120.000], ["M9", 280.000, 122.000], ["M9", 280.000, 124.000], ["M9", 280.000, 126.000], ["M9", 280.000, 128.000], ["M9", 280.000, 152.000], ["M9", 280.000, 154.000], ["M9", 280.000, 156.000], ["M9", 280.000, 158.000], ["M9", 280.000, 160.000], ["M9", 280.000, 162.000], ["M9", 280.000, 164.000], ["M9", 280.000, 166.000], ["M9", 280.000, 168.000], ["M9", 280.000, 192.000], ["M9", 280.000, 194.000], ["M9", 280.000, 196.000], ["M9", 280.000, 198.000], ["M9", 280.000, 200.000], ["M9", 280.000, 202.000], ["M9", 280.000, 204.000], ["M9", 280.000, 206.000], ["M9", 280.000, 208.000], ["M9", 240.000, 32.000], ["M9", 240.000, 34.000], ["M9", 240.000, 36.000], ["M9", 240.000, 38.000], ["M9", 240.000, 40.000], ["M9", 240.000, 42.000], ["M9", 240.000, 44.000], ["M9", 240.000, 46.000], ["M9", 240.000, 48.000], ["M9", 240.000, 72.000], ["M9", 240.000, 74.000], ["M9", 240.000, 76.000], ["M9", 240.000, 78.000], ["M9", 240.000, 80.000], ["M9", 240.000, 82.000], ["M9", 240.000, 84.000], ["M9", 240.000, 86.000], ["M9", 240.000, 88.000], ["M9", 240.000, 112.000], ["M9", 240.000, 114.000], ["M9", 240.000, 116.000], ["M9", 240.000, 118.000], ["M9", 240.000, 120.000], ["M9", 240.000, 122.000], ["M9", 240.000, 124.000], ["M9", 240.000, 126.000], ["M9", 240.000, 128.000], ["M9", 240.000, 152.000], ["M9", 240.000, 154.000], ["M9", 240.000, 156.000], ["M9", 240.000, 158.000], ["M9", 240.000, 160.000], ["M9", 240.000, 162.000], ["M9", 240.000, 164.000], ["M9", 240.000, 166.000], ["M9", 240.000, 168.000], ["M9", 240.000, 192.000], ["M9", 240.000, 194.000], ["M9", 240.000, 196.000], ["M9", 240.000, 198.000], ["M9", 240.000, 200.000], ["M9", 240.000, 202.000], ["M9", 240.000, 204.000], ["M9", 240.000, 206.000], ["M9", 240.000, 208.000], ["M9", 200.000, 32.000], ["M9", 200.000, 34.000], ["M9", 200.000, 36.000], ["M9", 200.000, 38.000], ["M9", 200.000, 40.000], ["M9", 200.000, 42.000], ["M9", 200.000, 44.000], ["M9", 200.000, 46.000], ["M9", 200.000, 48.000], ["M9", 200.000, 72.000], ["M9", 200.000, 74.000], ["M9", 200.000, 76.000], ["M9", 200.000, 78.000], ["M9", 200.000, 80.000], ["M9", 200.000, 82.000], ["M9", 200.000, 84.000], ["M9", 200.000, 86.000], ["M9", 200.000, 88.000], ["M9", 200.000, 112.000], ["M9", 200.000, 114.000], ["M9", 200.000, 116.000], ["M9", 200.000, 118.000], ["M9", 200.000, 120.000], ["M9", 200.000, 122.000], ["M9", 200.000, 124.000], ["M9", 200.000, 126.000], ["M9", 200.000, 128.000], ["M9", 200.000, 152.000], ["M9", 200.000, 154.000], ["M9", 200.000, 156.000], ["M9", 200.000, 158.000], ["M9", 200.000, 160.000], ["M9", 200.000, 162.000], ["M9", 200.000, 164.000], ["M9", 200.000, 166.000], ["M9", 200.000, 168.000], ["M9", 200.000, 192.000], ["M9", 200.000, 194.000], ["M9", 200.000, 196.000], ["M9", 200.000, 198.000], ["M9", 200.000, 200.000], ["M9", 200.000, 202.000], ["M9", 200.000, 204.000], ["M9", 200.000, 206.000], ["M9", 200.000, 208.000], ["M9", 160.000, 32.000], ["M9", 160.000, 34.000], ["M9", 160.000, 36.000], ["M9", 160.000, 38.000], ["M9", 160.000, 40.000], ["M9", 160.000, 42.000], ["M9", 160.000, 44.000], ["M9", 160.000, 46.000], ["M9", 160.000, 48.000], ["M9", 160.000, 72.000], ["M9", 160.000, 74.000], ["M9", 160.000, 76.000], ["M9", 160.000, 78.000], ["M9", 160.000, 80.000], ["M9", 160.000, 82.000], ["M9", 160.000, 84.000], ["M9", 160.000, 86.000], ["M9", 160.000, 88.000], ["M9", 160.000, 112.000], ["M9", 160.000, 114.000], ["M9", 160.000, 116.000], ["M9", 160.000, 118.000], ["M9", 160.000, 120.000], ["M9", 160.000, 122.000], ["M9", 160.000, 124.000], ["M9", 160.000, 126.000], ["M9", 160.000, 128.000], ["M9", 160.000, 152.000], ["M9", 160.000, 154.000], ["M9", 160.000, 156.000], ["M9", 160.000, 158.000], ["M9", 160.000, 160.000], ["M9", 160.000, 162.000], ["M9", 160.000, 164.000], ["M9", 160.000, 166.000], ["M9", 160.000, 168.000], ["M9", 160.000, 192.000], ["M9", 160.000, 194.000], ["M9", 160.000, 196.000], ["M9", 160.000, 198.000], ["M9", 160.000, 200.000], ["M9", 160.000, 202.000], ["M9", 160.000, 204.000], ["M9", 160.000, 206.000], ["M9", 160.000, 208.000], ["M9", 120.000, 32.000], ["M9", 120.000, 34.000], ["M9", 120.000, 36.000], ["M9", 120.000, 38.000], ["M9", 120.000, 40.000], ["M9", 120.000, 42.000], ["M9", 120.000, 44.000], ["M9", 120.000, 46.000], ["M9", 120.000, 48.000], ["M9", 120.000, 72.000], ["M9", 120.000, 74.000], ["M9", 120.000, 76.000], ["M9", 120.000, 78.000], ["M9", 120.000, 80.000], ["M9", 120.000, 82.000], ["M9", 120.000, 84.000], ["M9", 120.000, 86.000], ["M9", 120.000, 88.000], ["M9", 120.000, 112.000], ["M9", 120.000, 114.000], ["M9", 120.000, 116.000], ["M9", 120.000, 118.000], ["M9", 120.000, 120.000], ["M9", 120.000, 122.000], ["M9", 120.000, 124.000], ["M9", 120.000, 126.000], ["M9", 120.000, 128.000], ["M9", 120.000, 152.000], ["M9", 120.000, 154.000], ["M9", 120.000, 156.000], ["M9", 120.000, 158.000], ["M9", 120.000, 160.000], ["M9", 120.000, 162.000], ["M9", 120.000, 164.000], ["M9", 120.000, 166.000], ["M9", 120.000, 168.000], ["M9", 120.000, 192.000], ["M9", 120.000, 194.000], ["M9", 120.000, 196.000], ["M9", 120.000, 198.000], ["M9", 120.000, 200.000], ["M9", 120.000, 202.000], ["M9", 120.000, 204.000], ["M9", 120.000, 206.000], ["M9", 120.000, 208.000], ["M9", 80.000, 32.000], ["M9", 80.000, 34.000], ["M9", 80.000, 36.000], ["M9", 80.000, 38.000], ["M9", 80.000, 40.000], ["M9", 80.000, 42.000], ["M9", 80.000, 44.000], ["M9", 80.000, 46.000], ["M9", 80.000, 48.000], ["M9", 80.000, 72.000], ["M9", 80.000, 74.000], ["M9", 80.000, 76.000], ["M9", 80.000, 78.000], ["M9", 80.000, 80.000], ["M9", 80.000, 82.000], ["M9", 80.000, 84.000], ["M9", 80.000, 86.000], ["M9", 80.000, 88.000], ["M9", 80.000, 112.000], ["M9", 80.000, 114.000], ["M9", 80.000, 116.000], ["M9", 80.000, 118.000], ["M9", 80.000, 120.000], ["M9", 80.000, 122.000], ["M9", 80.000, 124.000], ["M9", 80.000, 126.000], ["M9", 80.000, 128.000], ["M9", 80.000, 152.000], ["M9", 80.000, 154.000], ["M9", 80.000, 156.000], ["M9", 80.000, 158.000], ["M9", 80.000, 160.000], ["M9", 80.000, 162.000], ["M9", 80.000, 164.000], ["M9", 80.000, 166.000], ["M9", 80.000, 168.000], ["M9", 80.000, 192.000], ["M9", 80.000, 194.000], ["M9", 80.000, 196.000], ["M9", 80.000, 198.000], ["M9", 80.000, 200.000], ["M9", 80.000, 202.000], ["M9", 80.000, 204.000], ["M9", 80.000, 206.000], ["M9", 80.000, 208.000], ["M9", 40.000, 32.000], ["M9", 40.000, 34.000], ["M9", 40.000, 36.000], ["M9", 40.000, 38.000], ["M9", 40.000, 40.000], ["M9", 40.000, 42.000], ["M9", 40.000, 44.000], ["M9", 40.000, 46.000], ["M9", 40.000, 48.000], ["M9", 40.000, 72.000], ["M9", 40.000, 74.000], ["M9", 40.000, 76.000], ["M9", 40.000, 78.000], ["M9", 40.000, 80.000], ["M9", 40.000, 82.000], ["M9", 40.000, 84.000], ["M9", 40.000, 86.000], ["M9", 40.000, 88.000], ["M9", 40.000, 112.000], ["M9", 40.000, 114.000], ["M9", 40.000, 116.000], ["M9", 40.000, 118.000], ["M9", 40.000, 120.000], ["M9", 40.000, 122.000], ["M9", 40.000, 124.000], ["M9", 40.000, 126.000], ["M9", 40.000, 128.000], ["M9", 40.000, 152.000], ["M9", 40.000, 154.000], ["M9", 40.000, 156.000], ["M9", 40.000, 158.000], ["M9", 40.000, 160.000], ["M9", 40.000, 162.000], ["M9", 40.000, 164.000], ["M9", 40.000, 166.000], ["M9", 40.000, 168.000], ["M9", 40.000, 192.000], ["M9", 40.000, 194.000], ["M9", 40.000, 196.000], ["M9", 40.000, 198.000], ["M9", 40.000, 200.000], ["M9", 40.000, 202.000], ["M9", 40.000, 204.000], ["M9", 40.000, 206.000], ["M9", 40.000, 208.000]]
