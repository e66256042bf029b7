# Cell lists for synthesis and layout, read from the slow-corner Liberty

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set out $::env(JD_BUILD)/kit
file mkdir $out

set liberty [open $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set cells {}
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        lappend cells $name
    }
}
close $liberty

# Removed everywhere
set removed {}
foreach cell $cells {
    if {[regexp {^sky130_fd_sc_hd__(probe|probec|lpflow)_} $cell]} {
        lappend removed $cell
    }
}

# Clock buffers and inverters
# These go on clock nets only, so they are kept out of synthesis and data-path repair
# but stay available to the clock tree builder.
set clock_only {}
foreach cell $cells {
    if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp)_[0-9]+$} $cell]} {
        lappend clock_only $cell
    }
}

# Kept out of synthesis and repair
# Sign-off's DRC found npc.2 markers wherever an and2_0 abuts another cell,
# because its nitride poly cut is taller than its neighbours'.
set barred {}
foreach cell $cells {
    if {$cell eq "sky130_fd_sc_hd__and2_0"} {
        lappend barred $cell
    }
}
if {[llength $barred] != 1} {
    error "sky130_fd_sc_hd__and2_0 is not in the Liberty"
}

if {[llength $removed] == 0 || [llength $clock_only] == 0} {
    error "cell lists came out empty; check the Liberty path $kit/lib"
}

set file [open $out/cells_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file

set file [open $out/cells_clock_only.txt w]
puts $file [join [lsort $clock_only] \n]
close $file

# Everything that data logic may not use
set file [open $out/dont_use.txt w]
puts $file [join [lsort [concat $removed $clock_only $barred]] \n]
close $file

puts "cell lists: [llength $cells] cells, [llength $removed] removed, [llength $clock_only] for clock nets only"
