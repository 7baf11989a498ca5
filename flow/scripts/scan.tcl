# scan flops
# Chains are stitched after global placement. Replacing the flops now lets
# floorplan, padding and placement see their real size.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
