# deliberate faults for the abstract check; make check-abstract-faults applies them to a copy of the
# LEF and expects the keep-out to fail and dec_valid to stay unrouted

# keep-out: an obstruction in the corner on Metal3
if {![regsub {(\n    LAYER Metal3 ;\n)} $text "\\1      RECT 20.000 20.000 150.000 150.000 ;\n" text]} {
  error "no Metal3 obstructions to add to"
}

# buried pin: dec_valid moved from the east edge to the middle of the block, under the obstructions
if {![regsub {(\n  PIN dec_valid\n[^\n]*\n[^\n]*\n[^\n]*\n[^\n]*\n *RECT +)[^;]*;} $text {\11100.000 700.000 1100.300 701.000 ;} text]} {
  error "no pin dec_valid to move"
}
