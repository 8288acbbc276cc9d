# Copy of a netlist without the scan outputs, which the reference leaves out; their drivers stay as plain wires.
lassign $argv source target
set in [open $source]
set text [read $in]
close $in
set end [string first ";" $text]
set header [string range $text 0 $end]
set body [string range $text $end+1 end]
regsub {,\s*scan_out\s*(?=[,)])} $header {} header
regsub {\(\s*scan_out\s*,\s*} $header {(} header
if {![regsub {output\s+(\[7:0\])\s+scan_out;} $body {wire \1 scan_out;} body] || [string match "*scan_out*" $header]} {
    error "equiv_netlist: no scan_out port taken off $source"
}
set out [open $target w]
puts -nonewline $out "$header$body"
close $out
