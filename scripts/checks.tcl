# fault list and unit conversion shared by the project's database checks
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

proc um {value} {
    global units
    expr {$value / double($units)}
}
