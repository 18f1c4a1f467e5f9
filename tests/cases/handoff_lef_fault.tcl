# Bad input for the hand-off check: a copy of the abstract without the spi_miso pin, as an abstract
# written from a database that had lost the pad's pin shape would be. The check must find the
# netlists' spi_miso port missing from it.
set input [open $lef]
set text [read $input]
close $input
if {![regsub {\n  PIN spi_miso\n.*?\n  END spi_miso\n} $text "\n" text]} {
  error "the abstract $lef has no spi_miso pin to remove"
}
file mkdir $out/case
set lef $out/case/cbc_chip.lef
set output [open $lef w]
puts -nonewline $output $text
close $output
