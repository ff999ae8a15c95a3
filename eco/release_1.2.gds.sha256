9256f4eebb3859ec8c071f4113da1b49b345bb46ffc6d27eb95b376b29e2e481  build/release_1.2/build/pewee_wfr/7_eco.gds
