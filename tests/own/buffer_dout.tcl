# Database with a buffer on one SRAM read-data bit

foreach lib $::env(BUFFER_LIBS) { read_liberty $lib }
read_db $::env(BUFFER_IN)

# Buffer bit 0 of the first sweep bank, at the capture register
set macro [get_full_name [get_cells -hierarchical *u_sweep0*u_macro]]
set net [get_nets -of_objects [get_pins $macro/A_DOUT\[0\]]]
set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
insert_buffer -buffer_cell [get_lib_cells */sg13g2_buf_1] -net $net -buffer_name test_dout_buffer
puts "buffer_dout: sg13g2_buf_1 test_dout_buffer inserted on [get_full_name $net] before [get_full_name $load]"
write_db $::env(BUFFER_OUT)
