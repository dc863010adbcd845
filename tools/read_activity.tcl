# The dump holds the nets of a flat netlist. laypnr's read_vcd gives a net's activity to all of its pins with -nets,
# where plain read_vcd matches names to pins and ports only.
proc read_activity {vcd scope} {
    read_vcd -nets -scope $scope $vcd
}
