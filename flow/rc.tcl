# WIRE PARASITICS FOR THE ESTIMATES
# Resistance and capacitance per routing layer, fitted by scripts/rc_fit.py to sign-off's extraction
# of R13's routed database (R14; 33,227 nets of 20 um or more, routed length by layer against each
# net's wire capacitance and resistance at the typical corner). The platform's figures, used up to
# placement, give Metal5 0.086 fF/um where the extraction gives 0.193, and resistances of 0.6 to
# 2.5 ohm/um where it gives 0.44 on every layer. Vias take 20 ohm a cut, as in the extraction.
# Sign-off scales wire capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and so
# do the estimates. Metal1 keeps the platform's figure; no signal is routed on it. Units are the
# libraries': kohm and pF per um.
set layer_rc {
  Metal2 0.436e-3 0.160e-3
  Metal3 0.440e-3 0.187e-3
  Metal4 0.437e-3 0.176e-3
  Metal5 0.440e-3 0.193e-3
}
set wire_r 0.44e-3
set wire_c 0.180e-3
set via_r 0.020
set corner_scale {slow 1.12 fast 0.88}

dict for {corner scale} $corner_scale {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-3 -capacitance 1e-10
  foreach {layer r c} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance $via_r
  }
  set_wire_rc -corner $corner -signal -resistance $wire_r -capacitance [expr {$wire_c * $scale}]
  set_wire_rc -corner $corner -clock -resistance $wire_r -capacitance [expr {$wire_c * $scale}]
}
