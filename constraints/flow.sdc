source constraints/func.sdc

# scan_en is left free for placement and repair, so that the shift paths into the scan
# inputs of the flops get their hold repair. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
