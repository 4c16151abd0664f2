# Release 1.2's refill engine (buffer_released) against the derivative's (buffer_derivative), with the
# instruction-buffer memory and the clock gates as black boxes
read_slang released.sv derivative.sv spine_buffer_cells.sv --top buffer_released --top buffer_derivative
proc
opt_clean
async2sync
equiv_make buffer_released buffer_derivative equiv
hierarchy -top equiv
flatten
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
