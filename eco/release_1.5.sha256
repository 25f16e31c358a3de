# ============================================================================
# release_1.5.sha256 : final DEFs of release 1.5
# ============================================================================
# The flows of all ten levels on a clean checkout of commit c9570d2, the
# release 1.5 commit, built by make -j2 signoff THREADS=8 (release 1.5 run
# record). The six levels of release 1.3 keep the checksums of
# eco/release_1.3.sha256 and eco/release_1.4.sha256; the two ECO 3 levels
# are those of the repair of their short M4 runs (eco/eco3_repair.sha256);
# the two levels of revision B are new and equal those of the recorded runs
# in the working build.
afeac198b767f84f0c726342ca4012053045f13cdcf351ee400db9bc69b064d7  build/flow/nts_lane/final.def
fcb14b39e18e65981c109f2e608d8fc5c184442db1e7d6e784918f95c5ed49e5  build/flow/nts/final.def
b480d8fd96cce54433c7b441cafbb3e2b29999096c6d597f1dd4f6752d73aacc  build/flow/nts_eco/final.def
e98505be1200751185b6978c94abb39c029722d767dbbd698c14246b77667c53  build/flow/nts_eco2/final.def
4fa28215c079eef2dc070df36569d123dbcbe380d65f584bee969eb172c0a9e1  build/flow/nts_eco3/final.def
2d149038ab8886ab9f7b1740d0763baad36b5c8f4a36d3153b570a8c2ea7a144  build/flow/nts_lane_1100/final.def
fa3a961a950f05d897e9c9f24d2d1bcbeaed62e15cacdf9c6a1c1fab947c3e29  build/flow/nts_1100/final.def
7437d6583b35de07c4bb896b29f4d6e0bc950abda17e2988176a267e9fd09a22  build/flow/nts_1100_eco3/final.def
0b2ae318bd197b8b01161b455bbe878fc7a2addc2410f1d3d6733694a0a0f8db  build/flow/nts_lane_b/final.def
10d81aab0d5184107963bdc390cdd431a9e754e5e9417e191b594a0166857b0d  build/flow/nts_b/final.def
