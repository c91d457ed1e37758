# ---------------------------------------------------------------------------
# tracks.tcl    Routing tracks on the cells' grid
# ---------------------------------------------------------------------------

# The platform's tracks run at 0.42 um across the 0.48 um sites and at
# 0.48 um across the 3.78 um rows, so most cell pins lie off track. Every
# signal layer gets tracks at the site width in x and at a ninth of the row
# in y, as the technology LEF's pitches give them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
