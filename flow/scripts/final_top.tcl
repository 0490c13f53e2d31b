# The top's final stage is the common one, read from the database in which the clock-pin stage moved late port
# registers onto earlier leaves of their tree.
set channel [open [file join [file dirname [info script]] final.tcl]]
set common [read $channel]
close $channel
set body [string map {{$build/eco.odb} {$build/pins.odb}} $common]
if {$body eq $common} {
  error "final_top: the common final stage no longer reads \$build/eco.odb"
}
eval $body
