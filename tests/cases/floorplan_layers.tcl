# expect: signal layers Metal2 TopMetal2 reach beyond Metal1 to Metal5
set ::env(SIGNAL_LAYERS) "Metal2 TopMetal2"
