e51f9947ec52a522ab704496a6373ddd5d90e28a6c7ff5ed3939e05f5063ae40  build/lpi_part/final.def
9945343e9737b0a765295fa0f2c7f03feb99d0986f0bb813312e9581b337b0d7  build/socorro_lpi/final.def
