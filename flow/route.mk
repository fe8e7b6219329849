# Routing and finishing

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(BDM_FLOW)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(BDM_FLOW)/route_global_post.tcl
