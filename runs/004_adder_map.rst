Run 004: synthesis without the kit's adder map
==============================================

Run 003's misses were all FAx1 and HAxp5 ripple chains in the trie level's
address add. This run set ``ADDER_MAP_FILE`` empty, so that Yosys no longer
extracts full adders and ABC maps the adds with its speed script. Nothing
else changed. Commit: scripts first committed in 89aa909.

=====================  ===========  ===========
figure                 run 003      run 004
=====================  ===========  ===========
standard cells         6,760        7,028
placed WNS (SS)        -84.0 ps     +39.7 ps
placed TNS             -103.5 ps    0
trial route WNS        -113.2 ps    +27.2 ps
trial route TNS        -220.2 ps    0
hold at SS, ideal      not read     +22.3 ps
route overflow         0            0
=====================  ===========  ===========

The worst path at placement is now the result chain's input,
``res_hit_in`` to ``u_chain.res_word_out[31]``, whose hit bit selects 45
merge bits across the slice after its 500 ps input budget. The setting is
kept in the slice's configuration.
