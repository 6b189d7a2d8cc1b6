# SRAM in the middle of the core, pins facing the left half
place_macro -macro_name u_ram -location {14 4} -orientation R0
