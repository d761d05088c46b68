# Tile final views

source flow/lib/final.tcl
