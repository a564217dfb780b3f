# Wire resistance and capacitance

source $platform_dir/setRC.tcl

# Take the extraction rules' resistance for M8 and M9, because the platform gives them none and power analysis stops
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
