# Pixel input ports under a name that no port has
set pixel_input_ports {pixel_valid pixel_data*}
