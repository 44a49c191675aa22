source [file join [file dirname [info script]] func.sdc]

# BIST
# In a BIST session the macros take address, data and controls from their BIST pins, which the controller
# drives at the core clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "name == A_BIST_EN"]
