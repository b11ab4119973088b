# bank 1's read enable pin moved onto the net of bank 0's, in a flat netlist
BEGIN { bank = -1 }
index($0, "u_core.u_bank0.u_macro ") { bank = 0 }
index($0, "u_core.u_bank1.u_macro ") { bank = 1 }
bank >= 0 && match($0, /\.A_REN\([^)]*\)/) {
  if (bank == 0) net = substr($0, RSTART, RLENGTH)
  if (bank == 1 && net != "") sub(/\.A_REN\([^)]*\)/, net)
  bank = -1
}
{ print }
