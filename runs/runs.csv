run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,primaries,note
synth-01,synth,-57.6,-4517.7,,,,38034.5,31246,16,first synthesis of the full RTL; slack by ideal clocks and fan-out wires; SLVT 6.4%
synth-02,synth,,,,,,37445.0,28381,12,size trial
synth-03,synth,,,,,,37770.1,30435,14,size trial
place-01,place,0.0,0.0,-0.4,,,39451,42993,16,global and detailed placement with scan; 9710 taps; placement parasitics; SLVT 3.4%
eq-01,equivalence,,,,,,,,16,placed and synthesized netlists against the RTL: not equivalent when compared from power-up; equivalent after reset
ci-01,place,-139.7,-730.6,-7.2,,,39332,42875,16,landing checks on a clean copy: bench passes at 1.9988 pixels per cycle; equivalence and early check pass; 6 min 14 s through .ci/run
place-02,place,0.0,0.0,-4.1,,,39264,41338,16,same RTL as ci-01 with a late derate of 1.10 in synthesis; 29507 cells synthesized; worst setup path +69.8 ps; equivalence passes
ci-02,place,0.0,0.0,-4.1,,,39264,41338,16,landing checks through .ci/run on a clean copy with mutants added: all pass in 14 min 9 s on four cores
sta-01,route,48.5,0.0,9.8,,,,,16,sign-off timing of a routed layout of the first RTL in both modes; shift hold missed by 8.9 ps until the AXI4-Lite channels counted from the forwarded shift clock
