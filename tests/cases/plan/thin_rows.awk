# a copy of a placed DEF with every second row piece that starts between west and east (um) taken
# out, so that the cells of that region stand on half its rows
$1 == "ROW" && $4 / 1000 >= west && $4 / 1000 < east && ++count % 2 == 0 { next }
{ print }
