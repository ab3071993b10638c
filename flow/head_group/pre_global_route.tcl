source flow/common/global_route_layers.tcl
source flow/head_group/port_diodes.tcl
