# scan_en is a constant in the functional SDC, and repair_design leaves such
# nets alone. The case value is lifted for resizing only, so that the scan
# enable net gets its buffer tree. This stage writes no SDC.
unset_case_analysis [get_ports scan_en]
