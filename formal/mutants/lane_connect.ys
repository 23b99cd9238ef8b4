connect -set u_lane.u_sample_ram.u_macro.u_model.read_value sample_read
connect -set u_lane.u_kernel_ram.u_macro.u_model.read_value kernel_read
connect -set sample_signature u_lane.u_sample_ram.u_macro.u_model.signature
connect -set kernel_signature u_lane.u_kernel_ram.u_macro.u_model.signature
