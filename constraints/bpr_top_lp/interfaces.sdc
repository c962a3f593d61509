source /opt/signoff/sdc.tcl

# adc port
# The ADC launches on the rising edge of sclk at the pin, so the window counts from the port edge with no latency.
set adc_inputs [get_ports {adc_data[*] adc_rev}]
set_input_delay -clock sclk -min 0.5 $adc_inputs
set_input_delay -clock sclk -max 3.4 $adc_inputs

# readout stream
set readout_clock [at_mean_arrival cclk]
set_input_delay {*}$readout_clock -min 0.0 [get_ports m_axis_tready]
set_input_delay {*}$readout_clock -max 5.0 [get_ports m_axis_tready]
set readout_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$readout_clock -min 0.0 $readout_outputs
set_output_delay {*}$readout_clock -max 5.0 $readout_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$readout_clock -min 0.0 $register_inputs
set_input_delay {*}$readout_clock -max 4.5 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$readout_clock -min 0.0 $register_outputs
set_output_delay {*}$readout_clock -max 4.5 $register_outputs
