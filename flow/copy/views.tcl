# As in the copy's flow after its tree, the SDC's port budgets count from
# the mean clock arrival of the built tree.
set ::clock_tree_built 1

source [file join [file dirname [file normalize [info script]]] .. .. scripts views.tcl]
