# ce_slice staging macros

# The staging RAM macros have only a typical view, so they get 10% in place of 5%. The slice's SDC sources this file, and a
# flat run of the engine reads it after the top's SDC, which can't name these cells because the top reads each slice as one view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
