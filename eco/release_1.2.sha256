f8b530b04809c1f9d1c6bc0f2a4958b197b3fa1eb5fa0371c35af72d89e82677  build/release_1.2/build/pewee_wfr/7_eco.odb
e560a61feea3539a648a912d4b2b02916207a7e9bbc9425c381f74ce15bb7fe3  build/release_1.2/build/pewee_wfr/7_eco.gds
