# Tool stamps on hand-off views. Kept apart from tools.mk, whose content
# decides every synthesis and layout run.

# laypnr puts its name and version on the first line of every file it
# writes. Hand-off views go without that line, so that a delivered or
# committed view names no tool.
# $(call unstamp,file): the file without the stamp, on standard output
unstamp = sed '1{/^\(\#\|\/\/\|\/\*\) generated-by: /d}' $(1)
