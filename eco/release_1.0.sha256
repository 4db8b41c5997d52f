# Layout of release 1.0 (commit fa85e98, tag v1.0), from the build of its release call, run r09
# Written by scripts/base_checksums.py write; make base-check compares a rebuild with it.
7826fb686060ff86ea81b020969471313f3e13e6b3960c5fdaab77b9385a5956  synth/mxiq.v
37dc42108de29a3fdabc1969c7b539787153b02ac63e7bcbc8d1559ac9def245  results/asap7/mxiq/base/3_place.def
d573c110b358296d69ecaad7ba6d141a9d43a5ebae3071b6d8cc6dfda3419676  results/asap7/mxiq/base/6_1_fill.odb
8561c747765f55637dda7096da4b16db715f7fc97769bf5d7532ad02582b97ce  results/asap7/mxiq/base/6_1_fill.sdc
cf28b6393ab48fbd6126a316caa671d0a94c4bcbeabe06b93af4ec67b8f3e155  results/asap7/mxiq/base/6_final.odb
fe90437e08accb654ad69cdecda2bf698700949e4871d9ebda4c8d8e4b8a95fe  results/asap7/mxiq/base/6_final.def
6b60096a4861a395068fa5226504a9460035e6bb3c2a19c3ef08f82ca2b622ea  results/asap7/mxiq/base/6_final.v
098fd2bddc1eb7c6eb796b30beb3851901bbc69437ff7acd3a06d3cd0775e271  results/asap7/mxiq/base/6_final.spef
85a3882714a1b45677b030d5c15964a9ffdd5f5d01b736bd285f4bc1022302ae  bumps.toml
