# spares off, as in releases 1.0 and 1.1
set spare_islands {}
