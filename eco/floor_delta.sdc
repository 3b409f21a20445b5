# The change's gates lie in spare groups up to a few hundred micrometres
# apart, so depth costs more than area. The confidence comes last, through the
# buffer's read select.
create_clock -name virtual -period 1.0
set_input_delay 0 -clock virtual [all_inputs]
set_input_delay 0.4 -clock virtual [get_ports {confidence_a* confidence_b*}]
set_output_delay 0 -clock virtual [all_outputs]
set_max_fanout 4 [current_design]
