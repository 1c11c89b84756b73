# check: place
# expect: supply
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
            odb::dbSBox_destroy $box
        }
    }
}
