# ============================================================================
# release_1.4.sha256 : final DEFs of release 1.4
# ============================================================================
# The flows of all eight levels on a clean checkout of commit f8ec88c, the
# release 1.4 commit, built by make -j2 signoff THREADS=8 (release 1.4 run
# record). The eight checksums equal those of a clean rebuild of the same
# commit on another machine. The six levels of release 1.3 keep the
# checksums of eco/release_1.3.sha256; the two ECO 3 levels are those of
# release 1.4, before the repair of ECO 3's spacing faults.
afeac198b767f84f0c726342ca4012053045f13cdcf351ee400db9bc69b064d7  build/flow/nts_lane/final.def
fcb14b39e18e65981c109f2e608d8fc5c184442db1e7d6e784918f95c5ed49e5  build/flow/nts/final.def
b480d8fd96cce54433c7b441cafbb3e2b29999096c6d597f1dd4f6752d73aacc  build/flow/nts_eco/final.def
e98505be1200751185b6978c94abb39c029722d767dbbd698c14246b77667c53  build/flow/nts_eco2/final.def
283bcf8da1a848bb3f8839106269398bd60f50fc46ef7fccbad9225b855d2882  build/flow/nts_eco3/final.def
2d149038ab8886ab9f7b1740d0763baad36b5c8f4a36d3153b570a8c2ea7a144  build/flow/nts_lane_1100/final.def
fa3a961a950f05d897e9c9f24d2d1bcbeaed62e15cacdf9c6a1c1fab947c3e29  build/flow/nts_1100/final.def
94ad0909642db627c4a48cdcb976fe6a8da73f09ff9f9aae24ca78726f3f1586  build/flow/nts_1100_eco3/final.def
