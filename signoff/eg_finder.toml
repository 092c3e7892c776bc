include = "signoff/eg_finder.limits.toml"
design = "designs/eg_finder.json"
# the top has 80,000 cells and its own runs take several times a block's
patience = 4

# the flow variant of the top's layout (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/eg_finder/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/eg_finder/$variant/6_signoff.odb"
gds = "build/flow/results/sky130hd/eg_finder/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eg_finder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eg_finder/shift.sdc"]

# the kit's LEF with a gate area on each input (make kit-views), so that antenna repair
# and check see the SRAM's inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit_views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and the chains stitched after global placement"

[[macro]]
name = "eg_tile"
lef = "build/flow/results/sky130hd/eg_tile/base/eg_tile.lef"
gds = "build/flow/results/sky130hd/eg_tile/base/6_final.gds"
lib = { slow = "build/flow/results/sky130hd/eg_tile/base/eg_tile_slow.lib", typical = "build/flow/results/sky130hd/eg_tile/base/eg_tile_typ.lib", fast = "build/flow/results/sky130hd/eg_tile/base/eg_tile_fast.lib" }

# The chain ports in function mode: the tester drives and reads them only in shift (10 ns
# at 40 ns, by the limits), and in function they carry 5 ns each way, which the tile's own
# function budget of 6 ns on its scan_in pins leaves to the top (flow/eg_finder/func.sdc).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.macro_pin]]
name = ["u_event_buffer/g_sram*/u_macro/addr0*", "u_event_buffer/g_sram*/u_macro/addr1*", "u_event_buffer/g_sram*/u_macro/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no sky130hd driver meets at the slow corner; the pins are held to the constraints' 0.75 ns"

# crossings between ctrl_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge"]
reason = "request and acknowledge of the configuration transfer and of the status snapshot, four-phase handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.committed_threshold", "u_config_sync.committed_fraction", "u_config_sync.committed_mask", "u_config_sync.committed_delay"]
to = ["u_config_sync.threshold", "u_config_sync.fraction", "u_config_sync.link_mask", "u_config_sync.read_delay"]
reason = "the committed set has no reset and changes only at the ctrl_clk edge that raises the request, so it is stable while the core captures it in clk on the synchronized request; the next change waits for the acknowledge to return, and after a control reset for the reset's minimum length, by which the core has seen the request fall"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held_events", "u_status_sync.held_status", "u_status_sync.held_errors"]
to = ["u_status_sync.events_written", "u_status_sync.align_status", "u_status_sync.align_errors"]
reason = "the snapshot is held in clk from the request until the acknowledge and captured in ctrl_clk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2", "u_reset_core_ctrl.stage1", "u_reset_core_ctrl.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through two-stage synchronizers in clk and in ctrl_clk"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_reset_ctrl.stage1", "u_reset_ctrl.stage2"]
modes = ["func"]
reason = "control reset, asserted asynchronously and released through a two-stage synchronizer in ctrl_clk"

# met5 is the top layer, so the chip joins the grid only at the strap ends on the core's
# west and east edges (openroad -python scripts/power_sources.py on the placed top)
[power]
# written by scripts/power_sources.py
sources.VDD = [["met5", 3.56, 16.51], ["met5", 3.56, 39.10], ["met5", 3.56, 66.30], ["met5", 3.56, 93.50], ["met5", 3.56, 120.70], ["met5", 3.56, 147.90], ["met5", 3.56, 175.10], ["met5", 3.56, 202.30], ["met5", 3.56, 229.50], ["met5", 3.56, 256.70], ["met5", 3.56, 283.90], ["met5", 3.56, 311.10], ["met5", 3.56, 338.30], ["met5", 3.56, 365.50], ["met5", 3.56, 392.70], ["met5", 3.56, 419.90], ["met5", 3.56, 447.10], ["met5", 3.56, 474.30], ["met5", 3.56, 485.03], ["met5", 3.56, 501.50], ["met5", 3.56, 528.70], ["met5", 3.56, 540.91], ["met5", 3.56, 555.90], ["met5", 3.56, 583.10], ["met5", 3.56, 610.30], ["met5", 3.56, 637.50], ["met5", 3.56, 664.70], ["met5", 3.56, 691.90], ["met5", 3.56, 719.10], ["met5", 3.56, 746.30], ["met5", 3.56, 773.50], ["met5", 3.56, 800.70], ["met5", 3.56, 827.90], ["met5", 3.56, 855.10], ["met5", 3.56, 882.30], ["met5", 3.56, 909.50], ["met5", 3.56, 936.70], ["met5", 3.56, 963.90], ["met5", 3.56, 991.10], ["met5", 3.56, 1009.43], ["met5", 3.56, 1018.30], ["met5", 3.56, 1045.50], ["met5", 3.56, 1072.70], ["met5", 3.56, 1099.90], ["met5", 3.56, 1127.10], ["met5", 3.56, 1154.30], ["met5", 3.56, 1181.50], ["met5", 3.56, 1208.70], ["met5", 3.56, 1235.90], ["met5", 3.56, 1263.10], ["met5", 3.56, 1290.30], ["met5", 3.56, 1317.50], ["met5", 3.56, 1344.70], ["met5", 3.56, 1371.90], ["met5", 3.56, 1399.10], ["met5", 3.56, 1426.30], ["met5", 3.56, 1453.50], ["met5", 3.56, 1480.70], ["met5", 3.56, 1507.90], ["met5", 3.56, 1535.10], ["met5", 3.56, 1562.30], ["met5", 3.56, 1589.50], ["met5", 3.56, 1616.70], ["met5", 3.56, 1643.90], ["met5", 3.56, 1671.10], ["met5", 3.56, 1698.30], ["met5", 3.56, 1725.50], ["met5", 3.56, 1752.70], ["met5", 3.56, 1779.90], ["met5", 3.56, 1807.10], ["met5", 3.56, 1834.30], ["met5", 3.56, 1861.50], ["met5", 3.56, 1888.70], ["met5", 3.56, 1915.90], ["met5", 3.56, 1943.10], ["met5", 3.56, 1970.30], ["met5", 2062.30, 16.51], ["met5", 2062.30, 39.10], ["met5", 2062.30, 66.30], ["met5", 2062.30, 93.50], ["met5", 2062.30, 120.70], ["met5", 2062.30, 147.90], ["met5", 2062.30, 175.10], ["met5", 2062.30, 202.30], ["met5", 2062.30, 229.50], ["met5", 2062.30, 256.70], ["met5", 2062.30, 283.90], ["met5", 2062.30, 311.10], ["met5", 2062.30, 338.30], ["met5", 2062.30, 365.50], ["met5", 2062.30, 392.70], ["met5", 2062.30, 419.90], ["met5", 2062.30, 447.10], ["met5", 2062.30, 474.30], ["met5", 2062.30, 485.03], ["met5", 2062.30, 501.50], ["met5", 2062.30, 528.70], ["met5", 2062.30, 540.91], ["met5", 2062.30, 555.90], ["met5", 2062.30, 583.10], ["met5", 2062.30, 610.30], ["met5", 2062.30, 637.50], ["met5", 2062.30, 664.70], ["met5", 2062.30, 691.90], ["met5", 2062.30, 719.10], ["met5", 2062.30, 746.30], ["met5", 2062.30, 773.50], ["met5", 2062.30, 800.70], ["met5", 2062.30, 827.90], ["met5", 2062.30, 855.10], ["met5", 2062.30, 882.30], ["met5", 2062.30, 909.50], ["met5", 2062.30, 936.70], ["met5", 2062.30, 963.90], ["met5", 2062.30, 991.10], ["met5", 2062.30, 1009.43], ["met5", 2062.30, 1018.30], ["met5", 2062.30, 1045.50], ["met5", 2062.30, 1072.70], ["met5", 2062.30, 1099.90], ["met5", 2062.30, 1127.10], ["met5", 2062.30, 1154.30], ["met5", 2062.30, 1181.50], ["met5", 2062.30, 1208.70], ["met5", 2062.30, 1235.90], ["met5", 2062.30, 1263.10], ["met5", 2062.30, 1290.30], ["met5", 2062.30, 1317.50], ["met5", 2062.30, 1344.70], ["met5", 2062.30, 1371.90], ["met5", 2062.30, 1399.10], ["met5", 2062.30, 1426.30], ["met5", 2062.30, 1453.50], ["met5", 2062.30, 1480.70], ["met5", 2062.30, 1507.90], ["met5", 2062.30, 1535.10], ["met5", 2062.30, 1562.30], ["met5", 2062.30, 1589.50], ["met5", 2062.30, 1616.70], ["met5", 2062.30, 1643.90], ["met5", 2062.30, 1671.10], ["met5", 2062.30, 1698.30], ["met5", 2062.30, 1725.50], ["met5", 2062.30, 1752.70], ["met5", 2062.30, 1779.90], ["met5", 2062.30, 1807.10], ["met5", 2062.30, 1834.30], ["met5", 2062.30, 1861.50], ["met5", 2062.30, 1888.70], ["met5", 2062.30, 1915.90], ["met5", 2062.30, 1943.10], ["met5", 2062.30, 1970.30]]
sources.VSS = [["met5", 3.56, 13.11], ["met5", 3.56, 25.50], ["met5", 3.56, 52.70], ["met5", 3.56, 79.90], ["met5", 3.56, 107.10], ["met5", 3.56, 134.30], ["met5", 3.56, 161.50], ["met5", 3.56, 188.70], ["met5", 3.56, 215.90], ["met5", 3.56, 243.10], ["met5", 3.56, 270.30], ["met5", 3.56, 297.50], ["met5", 3.56, 324.70], ["met5", 3.56, 351.90], ["met5", 3.56, 379.10], ["met5", 3.56, 406.30], ["met5", 3.56, 433.50], ["met5", 3.56, 460.70], ["met5", 3.56, 488.43], ["met5", 3.56, 515.10], ["met5", 3.56, 537.51], ["met5", 3.56, 569.50], ["met5", 3.56, 596.70], ["met5", 3.56, 623.90], ["met5", 3.56, 651.10], ["met5", 3.56, 678.30], ["met5", 3.56, 705.50], ["met5", 3.56, 732.70], ["met5", 3.56, 759.90], ["met5", 3.56, 787.10], ["met5", 3.56, 814.30], ["met5", 3.56, 841.50], ["met5", 3.56, 868.70], ["met5", 3.56, 895.90], ["met5", 3.56, 923.10], ["met5", 3.56, 950.30], ["met5", 3.56, 977.50], ["met5", 3.56, 1012.83], ["met5", 3.56, 1031.90], ["met5", 3.56, 1059.10], ["met5", 3.56, 1086.30], ["met5", 3.56, 1113.50], ["met5", 3.56, 1140.70], ["met5", 3.56, 1167.90], ["met5", 3.56, 1195.10], ["met5", 3.56, 1222.30], ["met5", 3.56, 1249.50], ["met5", 3.56, 1276.70], ["met5", 3.56, 1303.90], ["met5", 3.56, 1331.10], ["met5", 3.56, 1358.30], ["met5", 3.56, 1385.50], ["met5", 3.56, 1412.70], ["met5", 3.56, 1439.90], ["met5", 3.56, 1467.10], ["met5", 3.56, 1494.30], ["met5", 3.56, 1521.50], ["met5", 3.56, 1548.70], ["met5", 3.56, 1575.90], ["met5", 3.56, 1603.10], ["met5", 3.56, 1630.30], ["met5", 3.56, 1657.50], ["met5", 3.56, 1684.70], ["met5", 3.56, 1711.90], ["met5", 3.56, 1739.10], ["met5", 3.56, 1766.30], ["met5", 3.56, 1793.50], ["met5", 3.56, 1820.70], ["met5", 3.56, 1847.90], ["met5", 3.56, 1875.10], ["met5", 3.56, 1902.30], ["met5", 3.56, 1929.50], ["met5", 3.56, 1956.70], ["met5", 2062.30, 13.11], ["met5", 2062.30, 25.50], ["met5", 2062.30, 52.70], ["met5", 2062.30, 79.90], ["met5", 2062.30, 107.10], ["met5", 2062.30, 134.30], ["met5", 2062.30, 161.50], ["met5", 2062.30, 188.70], ["met5", 2062.30, 215.90], ["met5", 2062.30, 243.10], ["met5", 2062.30, 270.30], ["met5", 2062.30, 297.50], ["met5", 2062.30, 324.70], ["met5", 2062.30, 351.90], ["met5", 2062.30, 379.10], ["met5", 2062.30, 406.30], ["met5", 2062.30, 433.50], ["met5", 2062.30, 460.70], ["met5", 2062.30, 488.43], ["met5", 2062.30, 515.10], ["met5", 2062.30, 537.51], ["met5", 2062.30, 569.50], ["met5", 2062.30, 596.70], ["met5", 2062.30, 623.90], ["met5", 2062.30, 651.10], ["met5", 2062.30, 678.30], ["met5", 2062.30, 705.50], ["met5", 2062.30, 732.70], ["met5", 2062.30, 759.90], ["met5", 2062.30, 787.10], ["met5", 2062.30, 814.30], ["met5", 2062.30, 841.50], ["met5", 2062.30, 868.70], ["met5", 2062.30, 895.90], ["met5", 2062.30, 923.10], ["met5", 2062.30, 950.30], ["met5", 2062.30, 977.50], ["met5", 2062.30, 1012.83], ["met5", 2062.30, 1031.90], ["met5", 2062.30, 1059.10], ["met5", 2062.30, 1086.30], ["met5", 2062.30, 1113.50], ["met5", 2062.30, 1140.70], ["met5", 2062.30, 1167.90], ["met5", 2062.30, 1195.10], ["met5", 2062.30, 1222.30], ["met5", 2062.30, 1249.50], ["met5", 2062.30, 1276.70], ["met5", 2062.30, 1303.90], ["met5", 2062.30, 1331.10], ["met5", 2062.30, 1358.30], ["met5", 2062.30, 1385.50], ["met5", 2062.30, 1412.70], ["met5", 2062.30, 1439.90], ["met5", 2062.30, 1467.10], ["met5", 2062.30, 1494.30], ["met5", 2062.30, 1521.50], ["met5", 2062.30, 1548.70], ["met5", 2062.30, 1575.90], ["met5", 2062.30, 1603.10], ["met5", 2062.30, 1630.30], ["met5", 2062.30, 1657.50], ["met5", 2062.30, 1684.70], ["met5", 2062.30, 1711.90], ["met5", 2062.30, 1739.10], ["met5", 2062.30, 1766.30], ["met5", 2062.30, 1793.50], ["met5", 2062.30, 1820.70], ["met5", 2062.30, 1847.90], ["met5", 2062.30, 1875.10], ["met5", 2062.30, 1902.30], ["met5", 2062.30, 1929.50], ["met5", 2062.30, 1956.70]]
