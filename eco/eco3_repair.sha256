# ============================================================================
# eco3_repair.sha256 : final DEFs of ECO 3 after the repair of short M4 runs
# ============================================================================
# The ECO 3 stage of both levels with its repair of the runs under 44 nm on
# M4 (M4.S.5), built by make flow-eco3 flow-1100-eco3 at THREADS=4 and again
# at THREADS=8 with equal results (ECO 3 DRC repair record). The six levels
# of release 1.3 keep the checksums of eco/release_1.3.sha256.
4fa28215c079eef2dc070df36569d123dbcbe380d65f584bee969eb172c0a9e1  build/flow/nts_eco3/final.def
7437d6583b35de07c4bb896b29f4d6e0bc950abda17e2988176a267e9fd09a22  build/flow/nts_1100_eco3/final.def
