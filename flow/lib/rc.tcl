source $platform/setRC.tcl

# vias at the resistance per cut that sign-off's extraction uses; the platform's values are a
# tenth of that, which hides most of a long net's delay through its vias
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
