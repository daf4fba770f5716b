# a copy of a DEF without the instance named by name: its component and every connection to it
BEGIN {
  pattern = name
  gsub(/\./, "\\.", pattern)
  pattern = "\\( " pattern " [^)]*\\) ?"
}
$1 == "COMPONENTS" { $2 = $2 - 1 }
$1 == "-" && $2 == name { next }
{ gsub(pattern, "") }
{ print }
