# DEF export

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
puts "Wrote $::env(LAYOUT_DEF)"
