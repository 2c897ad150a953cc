# DEF of a placed level, for its layout picture
source flow/open.tcl
read_db $build/place.odb
write_def $build/place.def
puts "picture: wrote $build/place.def"
