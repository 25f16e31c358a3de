# ============================================================================
# release_1.2.sha256 : final DEFs of release 1.2
# ============================================================================
# make -j2 signoff THREADS=8 on a clean checkout of commit 0e13684, the
# release 1.2 run (release 1.2 record, section 1). The same four checksums
# came from a clean checkout of 0e13684 on another machine. The release run
# checks the four 1000 MHz layouts against this file (make manifest-check).
afeac198b767f84f0c726342ca4012053045f13cdcf351ee400db9bc69b064d7  build/flow/nts_lane/final.def
fcb14b39e18e65981c109f2e608d8fc5c184442db1e7d6e784918f95c5ed49e5  build/flow/nts/final.def
b480d8fd96cce54433c7b441cafbb3e2b29999096c6d597f1dd4f6752d73aacc  build/flow/nts_eco/final.def
e98505be1200751185b6978c94abb39c029722d767dbbd698c14246b77667c53  build/flow/nts_eco2/final.def
