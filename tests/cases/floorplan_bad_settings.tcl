# Settings that break the floorplan and scan plan, for the floorplan check to refuse

set signal_layers M2-M9
set utilization 0.60
set channel_least 4.0
set scan_chain_limit 800
set frozen_rows 264
