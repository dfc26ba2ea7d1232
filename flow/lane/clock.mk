# scan chains reordered by clock leaf once the tree is built, ahead of the timing repair
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lane/cts_post.tcl
