# a verilog module holds instances and nets in one name space, and the tree builder gave each of its buffers' output
# nets the buffer's own name, so such nets are renamed
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    append new_name _
  }
  if {![$net rename $new_name]} {
    utl::error FLW 53 "cannot rename net $name"
  }
  incr renamed
}
utl::info FLW 54 "$renamed nets renamed apart from the instances of the same name"
