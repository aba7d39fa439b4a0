# prints a list from a block's setup, for make
lassign $argv setup name
source $setup
puts [join [set $name]]
