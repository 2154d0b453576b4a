# ASAP7 files and cells, read from the installed platform at run time
set kit(platform) $::env(FLOW_HOME)/platforms/asap7
set kit(libdir)   $kit(platform)/lib/NLDM

set kit(tech_lef) $kit(platform)/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) [list \
    $kit(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $kit(platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set kit(rc_file)     $kit(platform)/setRC.tcl
set kit(tracks_file) $kit(platform)/openRoad/make_tracks.tcl

set kit(site)      asap7sc7p5t
set kit(tap_cell)  TAPCELL_ASAP7_75t_L
set kit(tie_cells) {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set kit(buffer)    {BUFx2_ASAP7_75t_L A Y}

# Liberty by corner (ss, tt, ff) for LVT and SLVT. The clock gate and clamp
# wrappers instantiate RVT cells, so the RVT sequential and simple files are
# read for them alone.
proc kit_liberty {corner} {
    global kit
    set tag [dict get {ss SS tt TT ff FF} $corner]
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $kit(libdir)/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $kit(libdir)/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $kit(libdir)/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $kit(libdir)/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $kit(libdir)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files $kit(libdir)/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib \
        $kit(libdir)/asap7sc7p5t_SIMPLE_RVT_${tag}_nldm_211120.lib.gz
    return $files
}

# Cells kept out of synthesis and repair: the small drives that congest
# routing, the RVT set, latches, and flops without a scan twin. Scan flops
# and clock gates come only from the swap script and the RTL.
set kit(dont_use) {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
    DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* ICG*
}

# Scan twins: the D flop's QN pin keeps its net, and SE and SI are added
set kit(scan_twin)   {{^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} {SDF\1\2_\3}}
set kit(scan_data)   D
set kit(scan_enable) SE
set kit(scan_input)  SI
set kit(scan_output) QN
set kit(clock_gates) ICG*

# Cell name suffix of each threshold flavour
set kit(vt_suffix) {LVT _ASAP7_75t_L SLVT _ASAP7_75t_SL RVT _ASAP7_75t_R}

# Run alone, it prints a corner's Liberty files for make
if {[info exists argv0] && [file tail $argv0] eq "kit.tcl"} {
    puts [kit_liberty [lindex $argv 0]]
}
