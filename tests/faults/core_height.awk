# rows above y = 2000 um dropped, so the core shrinks under the same cells
$1 == "ROW" && $5 >= 2000000 { next }
{ print }
