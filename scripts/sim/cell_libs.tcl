# read_cell_libs CORNER: the kit's standard-cell Liberty of one corner, every flavour, for the
# project's own timing sessions, which load one corner a session so that no latency mixes corners
proc read_cell_libs {corner} {
  set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach file [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                       OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
                       SEQ_${flavour}_${corner}_nldm_220123.lib] {
      read_liberty $libs/asap7sc7p5t_$file
    }
  }
}
