# the GUI is needed for save_image, so image.tcl runs inside it without a window
gui::show "source flow/common/image.tcl" false
