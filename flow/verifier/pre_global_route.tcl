# Global-route capacity and antenna diodes at the top
source flow/verifier/route_layers.tcl
source flow/verifier/partition_diodes.tcl
