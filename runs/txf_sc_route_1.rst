txf_sc detailed route: the stacked parameter macros
====================================  ===========  ===========
figure                                 abutting     1 um apart
====================================  ===========  ===========
router markers after 64 iterations     1            0
route stage time (8 threads)           18.1 min     9.2 min
setup WNS at SS, extracted             n/a          +45.3 ps
hold WNS at FF, extracted              n/a          +12.9 ps
====================================  ===========  ===========

The abutting run was not extracted, since its database was not final.
The regfiles were not affected, since each faces a channel and stands against its neighbour's
back, where it has no pins.
