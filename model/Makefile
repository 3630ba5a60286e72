# Reference model

.DEFAULT_GOAL := model-check
include model.mk
