f8b530b04809c1f9d1c6bc0f2a4958b197b3fa1eb5fa0371c35af72d89e82677  build/release_1.2/build/pewee_wfr/7_eco.odb
d23319bb872400a8137d9c9c1d80d64686ee0dc7152122bd0fb88903af92e14b  build/release_1.2/build/pewee_wfr/7_eco.def
f03f41d936d8ebf7dc5a79b83d5c847b7eb1e918a0f4333dfae8b3e476b2077f  build/release_1.2/build/pewee_wfr/7_eco.v
