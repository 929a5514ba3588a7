# Release 1.5's finished DEF, written by make base-checksums
0a16c89144c12c6be71829e56899e0004c7186a306efdae607463319cca85639  6_final.def
