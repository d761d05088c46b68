# Macro top routing

source flow/lib/route.tcl
