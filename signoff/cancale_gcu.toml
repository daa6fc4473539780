include = "signoff/cancale_gcu.limits.toml"
design = "designs/cancale_gcu.json"
patience = 3

[vars]
lane_views = "build/gcu_lane/views"

[files]
synth = "build/cancale_gcu/synth/cancale_gcu.v"
odb   = "build/cancale_gcu/final/cancale_gcu.odb"
gds   = "build/cancale_gcu/final/cancale_gcu.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The routed lane's views; an early run before the lane routes reads the
# placed lane's estimates with -D lane_views=build/gcu_lane/views_placed
[[macro]]
name = "gcu_lane"
lef  = "$lane_views/gcu_lane.lef"
lib  = { slow = "$lane_views/gcu_lane_slow.lib", typical = "$lane_views/gcu_lane_typ.lib", fast = "$lane_views/gcu_lane_fast.lib" }
gds  = "build/gcu_lane/final/gcu_lane.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cancale_gcu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cancale_gcu.shift.sdc"]

# Scan chains are stitched by location after global placement; the RTL has
# the ports, with outputs tied low
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after global placement"
