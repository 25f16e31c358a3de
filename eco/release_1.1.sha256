# ============================================================================
# release_1.1.sha256 : final DEFs of release 1.1
# ============================================================================
# make -j2 signoff THREADS=8 on a clean checkout of commit ec86729, run
# release-1.1-rebuild (ECO 2 run record, section 1). ECO 2 starts from
# the ECO revision's DEF and refuses any other.
afeac198b767f84f0c726342ca4012053045f13cdcf351ee400db9bc69b064d7  build/flow/nts_lane/final.def
fcb14b39e18e65981c109f2e608d8fc5c184442db1e7d6e784918f95c5ed49e5  build/flow/nts/final.def
b480d8fd96cce54433c7b441cafbb3e2b29999096c6d597f1dd4f6752d73aacc  build/flow/nts_eco/final.def
