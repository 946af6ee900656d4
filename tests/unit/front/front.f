rtl/ame_vector_stage.sv
rtl/ame_reference_fetch.sv
rtl/ame_interpolator.sv
tests/unit/front/tb_front.sv
