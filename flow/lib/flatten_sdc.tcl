# SDC flattening

# ORFS copies the SDC into its results folder before reading it, so files that
# it sources beside itself are inlined here. Other lines are kept as written.
proc inline { path out } {
  set source [open $path]
  foreach line [split [read $source] "\n"] {
    if { [regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] ([^]\s]+)\]\s*$} $line -> name] } {
      puts $out "# from $name"
      inline [file join [file dirname $path] $name] $out
    } else {
      puts $out $line
    }
  }
  close $source
}

lassign $argv input output
set out [open $output.tmp w]
inline $input $out
close $out
file rename -force $output.tmp $output
puts "sdc: $input flattened into $output"
