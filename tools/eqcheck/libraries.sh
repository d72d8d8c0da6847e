# Slow-corner Liberty for the equivalence jobs

# Collect the slow Liberty
# The cells of every threshold voltage come first and the memories last.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT RVT; do
    for group in INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_128x64 fakeram7_2048x39; do
    libraries+=("$lib_dir/$macro.lib")
done
