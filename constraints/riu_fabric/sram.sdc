# SRAM VIEWS
# The register file library carries one typical corner only, so its cells take 10% either way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
